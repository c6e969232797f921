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

# cell models of the kit cells that the design names
sh scripts/cell_models.sh "$out/cells.v" $design || fail "no cell models"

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
