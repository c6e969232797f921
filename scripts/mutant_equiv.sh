#!/bin/sh
# usage: scripts/mutant_equiv.sh [--rtl DIR] MUTANT [SECONDS]
# Exits 0 only when SymbiYosys proves the mutant unobservable. A counterexample, a time-out,
# an undecided induction or any tool error exits 1. DIR is the RTL folder to prove on (rtl, the
# base revision, by default), for example build/eco2/src/rtl for the final revision.
set -eu

cd "$(dirname "$0")/.."
rtl=rtl
if [ "${1:-}" = --rtl ]; then
  rtl=${2:?rtl folder}
  shift 2
fi
if [ ! -f "$rtl/fbd_burst_buffer.sv" ]; then
  echo "no burst buffer in $rtl" >&2
  exit 1
fi
mutant=${1:?mutant name}
seconds=${2:-600}
work=build/mutant_equiv/$mutant
if [ "$rtl" != rtl ]; then
  # build/eco2/src/rtl works in build/mutant_equiv/eco2
  work=build/mutant_equiv/$(printf '%s' "${rtl%/}" | sed -e 's|^build/||' -e 's|/src/rtl$||' -e 's|/|-|g')/$mutant
fi
rm -rf "$work"
mkdir -p "$work"

# mutants of rtl/fbd_burst_buffer.sv
original='    if (position == SIZE) begin
      tile_beats <= total_beats;'
case $mutant in
  109)
    method=miter
    changed='    if (1'"'"'b1) begin
      tile_beats <= total_beats;' ;;
  109-never)
    method=miter
    changed='    if (1'"'"'b0) begin
      tile_beats <= total_beats;' ;;
  109-shadow)
    method=shadow
    load="1'b1" ;;
  109-peek)
    method=shadow
    load="position == PEEK" ;;
  108|110)
    method=dispatch
    load="!zero_send[3]" ;;
  108-channel0|110-channel0)
    method=dispatch
    load="zero_send[0]" ;;
  18)
    method=reset
    load="core_reset & ((header_issue & header_read) | (payload_issue & payload_read))" ;;
  18-header)
    method=reset
    load="~core_reset & header_issue & header_read" ;;
  18-payload)
    method=reset
    load="~core_reset & payload_issue & payload_read" ;;
  *)
    echo "unknown mutant $mutant" >&2
    exit 1 ;;
esac

if [ "$method" = miter ]; then
  ORIGINAL=$original CHANGED=$changed python3 - "$rtl/fbd_burst_buffer.sv" "$work/mutated.sv" <<'PY'
import os, sys
text = open(sys.argv[1]).read()
if text.count(os.environ["ORIGINAL"]) != 1:
    sys.exit("the mutated lines are not found exactly once")
open(sys.argv[2], "w").write(text.replace(os.environ["ORIGINAL"], os.environ["CHANGED"]))
PY

  # miter of the two copies
  # The SRAM macros are cut out of both copies. Their pins become ports of the miter, so the
  # proof also requires equal macro inputs, and the read data is one shared input.
  cat > "$work/prepare.ys" <<YS
read_verilog -sv -lib tb/models/fakeregfile_64x64.sv
read_slang --top fbd_burst_buffer --ignore-assertions $rtl/fbd_burst_buffer.sv $rtl/fbd_sram_64x64.sv
proc
expose -evert fbd_burst_buffer/t:fakeregfile_64x64
rename fbd_burst_buffer gold
read_slang --top fbd_burst_buffer --ignore-assertions $work/mutated.sv $rtl/fbd_sram_64x64.sv
proc
expose -evert fbd_burst_buffer/t:fakeregfile_64x64
rename fbd_burst_buffer gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
YS
  top=miter
  engine="abc pdr"
else
  # one copy, with the edits of its method
  # The aligner's window clock gates are written as enables, which takes scan_en as low. In the
  # burst buffer burst_ready is cut to a free input, which only adds behaviour, so the admission
  # logic leaves the cone, and the design's own assertions are left out.
  METHOD=$method LOAD=$load python3 - "$rtl" "$work" <<'PY'
import os, sys
source, work = sys.argv[1], sys.argv[2]
method, load = os.environ["METHOD"], os.environ["LOAD"]
gate = (
    "    fbd_clock_gate gate (\n"
    "      .clk         (clk),\n"
    "      .enable      (window_load[i]),\n"
    "      .test_enable (scan_en),\n"
    "      .gated_clk   (window_clock[i])\n"
    "    );\n\n"
    "    logic [255:0] held;\n\n"
    "    always_ff @(posedge window_clock[i]) begin\n"
    "      held <= window_input[i];\n"
    "    end\n",
    "    logic [255:0] held;\n\n"
    "    always_ff @(posedge clk) begin\n"
    "      if (window_load[i]) begin\n"
    "        held <= window_input[i];\n"
    "      end\n"
    "    end\n")
free_ready = [
    ("      burst_ready <= burst_ready_next;", "      burst_ready <= ready_free;"),
    ("  input  logic         burst_valid,", "  input  logic         ready_free,\n  input  logic         burst_valid,"),
    ("      assert (!(header0_stage && take_header1));\n", ""),
    ("      assert (!take_header1 || ({1'b0, newest} + {1'b0, header1_planes} <= 9'd255));\n", ""),
]
edits = {}
if method == "dispatch":
    # a shadow of channel 3's zero row, loaded as the mutant loads zero_row[3]
    # The bank write reads zero_row only with zero_valid, so the shadow must agree there.
    edits["fbd_lane_dispatch.sv"] = [
        ("  // decode activity for admission control",
         "  logic [2:0] shadow_row;\n\n"
         "  always_ff @(posedge clk) begin\n"
         f"    if ({load}) begin\n"
         "      shadow_row <= zero_send_row[3];\n"
         "    end\n"
         "  end\n\n"
         "  always_comb begin\n"
         "    if (zero_valid[3]) begin\n"
         "      shadow_agrees: assert (shadow_row == zero_row[3]);\n"
         "    end\n"
         "  end\n\n"
         "  // decode activity for admission control")]
    edits["fbd_segment_aligner.sv"] = [gate]
elif method == "shadow":
    # a shadow register that is loaded as the mutant loads tile_beats
    # Every read of tile_beats sits under HEAD1 or PAYLOAD as the effective position, or under
    # header beat 1 in the input register, so where the shadow agrees at those reads the mutant
    # moves exactly as the original.
    edits["fbd_burst_buffer.sv"] = [
        ("  // tile ends and framing\n",
         "  logic [4:0] shadow_beats;\n\n"
         "  always_ff @(posedge clk) begin\n"
         f"    if ({load}) begin\n"
         "      shadow_beats <= total_beats;\n"
         "    end\n"
         "  end\n\n"
         "  always_comb begin\n"
         "    if ((effective_position == HEAD1) || (effective_position == PAYLOAD)\n"
         "        || (input_valid && (input_role == HEAD1))) begin\n"
         "      shadow_agrees: assert (shadow_beats == tile_beats);\n"
         "    end\n"
         "  end\n\n"
         "  // tile ends and framing\n")] + free_ready
else:
    # flags for where the mutant's macro output and read register can differ
    # The mutant also enables a macro read in the cycle after the load term holds. Its macro
    # output can then differ until the original's next read, and its read register a cycle
    # later. Neither the header parser (under header_valid) nor the aligner (at a window load)
    # may take the read register while it can differ.
    edits["fbd_burst_buffer.sv"] = [
        ("  output logic [255:0] read_data,",
         "  output logic [255:0] read_data,\n  output logic         register_other,"),
        ("  // read data and tag stages\n",
         "  logic extra_read;\n"
         "  logic macro_other;\n\n"
         "  always_ff @(posedge clk) begin\n"
         f"    extra_read <= {load};\n"
         "    if (extra_read) begin\n"
         "      macro_other <= 1'b1;\n"
         "    end else if (read_enable) begin\n"
         "      macro_other <= 1'b0;\n"
         "    end\n"
         "    register_other <= macro_other;\n"
         "  end\n\n"
         "  always_comb begin\n"
         "    if (register_other) begin\n"
         "      parser_waits: assert (!header_valid);\n"
         "    end\n"
         "  end\n\n"
         "  // read data and tag stages\n")] + free_ready
    edits["fbd_segment_aligner.sv"] = [
        gate,
        ("  input  logic [255:0]     read_data,",
         "  input  logic [255:0]     read_data,\n  input  logic             register_other,"),
        ("  assign payload_pop = advance;\n",
         "  assign payload_pop = advance;\n\n"
         "  always_comb begin\n"
         "    if (register_other) begin\n"
         "      window_waits: assert (window_load == '0);\n"
         "    end\n"
         "  end\n")]
for name, changes in edits.items():
    text = open(os.path.join(source, name)).read()
    for old, new in changes:
        if text.count(old) != 1:
            sys.exit(f"not found exactly once in {name}: {old.strip()}")
        text = text.replace(old, new)
    open(os.path.join(work, name), "w").write(text)
PY

  case $method in
    dispatch)
      # the segment aligner feeding one lane dispatch, with the rows from the header parser, the
      # lane inputs and the read data free
      # The kill of the final revision is a free input too. The base has no kill or zero_constant
      # ports, so .* leaves those pair signals unconnected there.
      cat > "$work/pair.sv" <<'SV'
module pair (
  input logic clk, core_reset, scan_en, row_valid, payload_valid, kill_active,
  input logic [1:0] row_slot, kill_slot,
  input logic [2:0] row_number, input logic [3:0][3:0] row_planes, input logic [3:0][6:0] row_need,
  input logic [3:0] row_fetch, row_spans, zero_taken, input logic [3:0][6:0] row_first_beat,
  input logic [3:0][7:0] row_position, input logic [255:0] read_data,
  input logic [11:0] lane_next_full, lane_plane_decoded, input logic [11:0][3:0] lane_planes_left,
  output logic row_ready, payload_pop
);
  logic sub_ready;
  logic [1:0] sub_valid; logic [1:0][1:0] sub_slot; logic [1:0][4:0] sub_index;
  logic [1:0][3:0] sub_planes; logic [1:0][79:0] sub_data;
  logic [11:0] load_valid; logic [11:0][79:0] load_data; logic [11:0][3:0] load_planes;
  logic [11:0][1:0] load_slot; logic [11:0][4:0] load_index;
  logic [3:0] zero_valid; logic [3:0][1:0] zero_slot; logic [3:0][2:0] zero_row; logic [4:0] lanes_active;
  logic [7:0] zero_constant;

  fbd_segment_aligner segment_aligner (.*);
  fbd_lane_dispatch #(.LANES(12)) lane_dispatch (.*);
endmodule
SV
      sources="$work/fbd_segment_aligner.sv $work/fbd_lane_dispatch.sv $work/pair.sv"
      top=pair
      engine="abc pdr" ;;
    shadow)
      sources="$work/fbd_burst_buffer.sv $rtl/fbd_sram_64x64.sv"
      top=fbd_burst_buffer
      engine="smtbmc yices" ;;
    *)
      # the burst buffer with both readers of its read data, the header parser and the segment
      # aligner, as in the block; the lanes, the pixel side and the SRAM read data are free
      cat > "$work/pair.sv" <<'SV'
module pair (
  input logic clk, core_reset, core_port_reset, scan_en, ready_free, burst_valid, burst_last,
  input logic [255:0] burst_data, input logic ctrl_valid, ctrl_enable, ctrl_transform,
  input logic [1:0] ctrl_format, input logic [4:0] lanes_active, input logic slot_release, sub_ready,
  output logic burst_ready, core_busy, framing_flag, tile_open, output logic [2:0] header_flags,
  output logic [1:0] sub_valid, output logic [1:0][79:0] sub_data
);
  logic [255:0] read_data; logic register_other, header_valid, header_second, header_beats_known;
  logic [4:0] header_tile_beats; logic header_transform, header_release, payload_valid, payload_pop;
  logic [1:0] header_format, tile_format; logic tile_transform, row_valid, row_ready;
  logic [1:0] row_slot; logic [2:0] row_number; logic [3:0][3:0] row_planes; logic [3:0][6:0] row_need;
  logic [3:0] row_fetch, row_spans; logic [3:0][6:0] row_first_beat; logic [3:0][7:0] row_position;
  logic [1:0][1:0] sub_slot; logic [1:0][4:0] sub_index; logic [1:0][3:0] sub_planes;
  logic [3:0] tile_count;

  fbd_burst_buffer #(.LANES(12)) burst_buffer (.*);
  fbd_header_parser header_parser (.*);
  fbd_segment_aligner segment_aligner (.*);
endmodule
SV
      sources="$work/fbd_burst_buffer.sv $rtl/fbd_sram_64x64.sv $rtl/fbd_header_parser.sv $work/fbd_segment_aligner.sv $work/pair.sv"
      top=pair
      engine="abc pdr" ;;
  esac

  cat > "$work/prepare.ys" <<YS
read_verilog -sv -lib tb/models/fakeregfile_64x64.sv
read_slang --top $top $sources
proc
expose -evert $top/t:fakeregfile_64x64
hierarchy -top $top
YS
fi

# both methods start from all zeros
cat >> "$work/prepare.ys" <<YS
flatten
memory_map
opt_clean
setundef -zero -init
write_rtlil $work/model.il
YS
yosys -q -l "$work/prepare.log" "$work/prepare.ys" > /dev/null

cat > "$work/proof.sby" <<SBY
[options]
mode prove
depth 24
timeout $seconds

[engines]
$engine

[script]
read_rtlil model.il
prep -top $top

[files]
$(pwd)/$work/model.il
SBY

status=0
sby -f "$work/proof.sby" > "$work/proof.log" 2>&1 || status=$?
grep "summary\|DONE" "$work/proof.log" || true
if [ "$status" -eq 0 ] && grep -q "DONE (PASS" "$work/proof.log"; then
  echo "mutant $mutant: proved unobservable"
  exit 0
fi
echo "mutant $mutant: not proved (sby status $status)"
exit 1
