#!/bin/sh
# usage: scripts/scan_flush.sh NETLIST CHAINS_JSON OUTPUT_FOLDER
# SCAN_FLUSH_TIMEOUT sets the limit on the simulation in seconds (1200 by default)
set -eu

fail() {
  echo "SCAN FLUSH FAIL: $*"
  exit 1
}

[ $# -eq 3 ] || fail "usage: scripts/scan_flush.sh NETLIST CHAINS_JSON OUTPUT_FOLDER"
[ -f "$1" ] || fail "no netlist $1"
[ -f "$2" ] || fail "no chain file $2"
mkdir -p "$3"
netlist=$(realpath "$1")
chains=$(realpath "$2")
out=$(realpath "$3")
cd "$(dirname "$0")/.."

for tool in iverilog vvp python3 timeout realpath; do
  command -v "$tool" >/dev/null 2>&1 || fail "$tool is not on PATH"
done
iverilog -V 2>/dev/null | head -n 1 | grep -Eq 'version (1[3-9]|[2-9][0-9])' ||
  fail "$(iverilog -V 2>/dev/null | head -n 1) is older than Icarus Verilog 13"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
[ -d "$kit" ] || fail "no cell models in $kit"
for file in tb/fbd_scan_tb.sv tb/models/fakeregfile_32x46.sv tb/models/fakeregfile_64x64.sv; do
  [ -f "$file" ] || fail "$file is missing"
done

# lengths and inversions for the testbench, with chain i from scan_in[i] to scan_out[i]
plusargs=$(python3 - "$chains" 2>&1 <<'EOF'
import json
import sys

records = json.load(open(sys.argv[1]))["chains"]
if len(records) != 9:
    sys.exit(f"{len(records)} chains, expected 9")
words = []
for index, record in enumerate(records):
    if (record["chain"], record["scan_in"], record["scan_out"]) != (index, f"scan_in[{index}]", f"scan_out[{index}]"):
        sys.exit(f"chain {index} is listed as {record['chain']} from {record['scan_in']} to {record['scan_out']}")
    if record["length"] != len(record["flops"]) or record["length"] < 1:
        sys.exit(f"chain {index} has length {record['length']} and {len(record['flops'])} flops")
    words += [f"+length{index}={record['length']}", f"+inversions{index}={record['inversions']}"]
print(" ".join(words))
EOF
) || fail "$chains: $plusargs"

# cell models: the kit's R views renamed to the L and SL cells of the netlist
# Every register output gets 50 ps of delay in this copy. With zero delay a flop behind a clock gate,
# the clock mux or a clock buffer takes its edge a delta later than its neighbour and can catch the new value.
cells=$(grep -o '\b[A-Za-z0-9]*_ASAP7_75t_[A-Z]*\b' "$netlist" | sort -u)
[ -n "$cells" ] || fail "no kit cells in $netlist"
: > "$out/cells.v"
primitives=1
for flavor in L SL; do
  wanted=$(echo "$cells" | sed -n "s/_ASAP7_75t_${flavor}\$/_ASAP7_75t_R/p" | tr '\n' ' ')
  [ -n "$wanted" ] || continue
  awk -v names="$wanted" -v primitives=$primitives '
    BEGIN { split(names, list, " "); for (i in list) wanted[list[i]] = 1 }
    /^primitive / { name = $2; sub(/[(;].*/, "", name); keep = primitives && !(name in seen); seen[name] = 1 }
    /^module / { name = $2; sub(/[(;].*/, "", name); keep = (name in wanted) }
    keep { print }
    /^endmodule/ || /^endprimitive/ { keep = 0 }
  ' "$kit"/asap7sc7p5t_*.v "$kit"/empty.v |
    sed -e "s/_ASAP7_75t_R\\b/_ASAP7_75t_${flavor}/g" \
      -e 's/^\([[:space:]]*\)buf (\(QN*\), int_fwire_\(IQN*\));/\1buf #0.05 (\2, int_fwire_\3);/' >> "$out/cells.v"
  primitives=0
done
for cell in $cells; do
  grep -q "^module $cell\b" "$out/cells.v" || fail "no model of $cell in the kit"
done
grep -q 'buf #0.05 (QN, int_fwire_IQN);' "$out/cells.v" || fail "the register output delay was not patched in"

if ! iverilog -g2012 -s fbd_scan_tb -o "$out/flush.vvp" tb/fbd_scan_tb.sv "$netlist" "$out/cells.v" \
    tb/models/fakeregfile_32x46.sv tb/models/fakeregfile_64x64.sv > "$out/compile.log" 2>&1; then
  grep -v 'sorry: ifnone' "$out/compile.log" | head -n 20
  fail "iverilog did not compile the netlist"
fi

limit=${SCAN_FLUSH_TIMEOUT:-1200}
status=0
timeout "$limit" vvp -n "$out/flush.vvp" $plusargs > "$out/run.log" 2>&1 || status=$?
cat "$out/run.log"
[ "$status" -ne 124 ] || fail "time-out after $limit s"
[ "$status" -eq 0 ] || fail "vvp stopped with status $status"
grep -q "SCAN FLUSH FAIL" "$out/run.log" && exit 1
grep -q "^SCAN FLUSH PASS" "$out/run.log" || fail "the simulation gave no verdict"
exit 0
