#!/bin/sh
# usage: scripts/cell_models.sh OUT_FILE DESIGN_FILE...
# writes Icarus models of the kit cells that the design files name: the kit's R views, renamed to
# the L and SL cells
set -eu

fail() {
  echo "CELL MODELS FAIL: $*"
  exit 1
}

[ "$#" -ge 2 ] || fail "usage: scripts/cell_models.sh OUT_FILE DESIGN_FILE..."
out=$1
shift
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
[ -d "$kit" ] || fail "no cell models in $kit"

cells=$(grep -ho '\b[A-Za-z0-9]*_ASAP7_75t_S\{0,1\}L\b' "$@" | sort -u | tr '\n' ' ')
[ -n "$cells" ] || fail "no kit cells found in $*"
awk '
  /^primitive / { name = $2; sub(/\(.*/, "", name); keep = !(name in seen); seen[name] = 1 }
  keep { print }
  /^endprimitive/ { keep = 0 }
' "$kit"/asap7sc7p5t_*.v > "$out"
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
  ' "$kit"/asap7sc7p5t_*.v | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" >> "$out"
done
for cell in $cells; do
  grep -q "^module $cell\b" "$out" || fail "no model of $cell in the kit"
done
