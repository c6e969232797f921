#!/bin/sh
# usage: scripts/xcheck.sh [output folder] [gate netlist]
# XCHECK_INJECT=1 forces pixel_last to X, so the run must fail
# XCHECK_DUMP=1 writes the nets of the design's top level to OUT/xcheck.vcd
set -eu
cd "$(dirname "$0")/.."

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

for tool in iverilog vvp python3 timeout; do
  command -v "$tool" >/dev/null 2>&1 || fail "$tool is not on PATH"
done
iverilog -V 2>/dev/null | head -n 1 | grep -Eq 'version (1[3-9]|[2-9][0-9])' ||
  fail "$(iverilog -V 2>/dev/null | head -n 1) is older than Icarus Verilog 13"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
[ -d "$kit" ] || fail "no cell models in $kit"

out=${1:-build/xcheck}
mkdir -p "$out"

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
design=$rtl
if [ -n "${2:-}" ]; then
  design=$2
fi
for file in $design; do
  [ -f "$file" ] || fail "$file is missing"
done

# cell models: the kit's R views, renamed to the L and SL cells of the design
cells=$(grep -ho '\b[A-Za-z0-9]*_ASAP7_75t_S\{0,1\}L\b' $design | sort -u | tr '\n' ' ')
[ -n "$cells" ] || fail "no kit cells found in $design"
awk '
  /^primitive / { name = $2; sub(/\(.*/, "", name); keep = !(name in seen); seen[name] = 1 }
  keep { print }
  /^endprimitive/ { keep = 0 }
' "$kit"/asap7sc7p5t_*.v > "$out/cells.v"
for flavour in L SL; do
  awk -v names="$cells" -v flavour="$flavour" '
    BEGIN {
      split(names, list, " ")
      for (i in list) {
        if (list[i] ~ ("_ASAP7_75t_" flavour "$")) { name = list[i]; sub(/_S?L$/, "_R", name); wanted[name] = 1 }
      }
    }
    /^module / { name = $2; sub(/\(.*/, "", name); keep = (name in wanted) }
    keep { print }
    /^endmodule/ { keep = 0 }
  ' "$kit"/asap7sc7p5t_*.v | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" >> "$out/cells.v"
done
for cell in $cells; do
  grep -q "^module $cell\b" "$out/cells.v" || fail "no model of $cell in the kit"
done

plusargs=""
if [ "${XCHECK_INJECT:-0}" = 1 ]; then
  plusargs="+inject"
fi
if [ "${XCHECK_DUMP:-0}" = 1 ]; then
  rm -f "$out/xcheck.vcd"
  plusargs="$plusargs +dump=$out/xcheck.vcd"
fi

if ! iverilog -g2012 -s fbd_xcheck_tb -o "$out/xcheck.vvp" $design tb/models/*.sv "$out/cells.v" tb/fbd_xcheck_tb.sv \
    > "$out/compile.log" 2>&1; then
  cat "$out/compile.log"
  fail "iverilog did not compile the design"
fi
timeout 600 vvp -n "$out/xcheck.vvp" $plusargs > "$out/run.log" 2>&1 || true
cat "$out/run.log"
grep -q "XCHECK FAIL" "$out/run.log" && exit 1
grep -q "^XCHECK PASS" "$out/run.log" || fail "the simulation gave no verdict"
exit 0
