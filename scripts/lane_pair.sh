#!/bin/sh
# usage: scripts/lane_pair.sh [lanes] [output folder] [source folder]
# runs the lane pairs of the model's self-test through the RTL at the given LANES and fails when a
# tile's latency is above 31 cycles or differs from the cycle model's, or when a tile's last beat
# is accepted in another cycle than the model's
set -eu
cd "$(dirname "$0")/.."
here=$(pwd)

fail() {
  echo "LANE PAIR FAIL: $*"
  exit 1
}

lanes=${1:-12}
out=${2:-build/lane_pair}
source=${3:-.}
limit=31
# the bench's cycle 21 is the model's cycle 0
first_offer=21

for tool in iverilog vvp python3 timeout; do
  command -v "$tool" >/dev/null 2>&1 || fail "$tool is not on PATH"
done
iverilog -V 2>/dev/null | head -n 1 | grep -Eq 'version (1[3-9]|[2-9][0-9])' ||
  fail "$(iverilog -V 2>/dev/null | head -n 1) is older than Icarus Verilog 13"
mkdir -p "$out"
out=$(cd "$out" && pwd)
source=$(cd "$source" && pwd)

rtl=$(cd "$source" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# an ECO's copy names its files from the project's root (eco/reroot.py)
files=""
for file in $rtl; do
  if [ -f "$source/$file" ]; then
    files="$files $source/$file"
  elif [ -f "$here/$file" ]; then
    files="$files $here/$file"
  else
    fail "$file is missing"
  fi
done

# cell models of the kit cells that the design names
sh scripts/cell_models.sh "$out/cells.v" $files || fail "no cell models"

if ! iverilog -g2012 -s fbd_lane_pair_tb -P "fbd_lane_pair_tb.LANES=$lanes" -o "$out/lane_pair.vvp" $files \
    "$here"/tb/models/*.sv "$out/cells.v" "$here/tb/fbd_lane_pair_tb.sv" > "$out/compile.log" 2>&1; then
  cat "$out/compile.log"
  fail "iverilog did not compile the design at LANES = $lanes"
fi

# each pair from an idle block, with its stimulus and the model's latencies from the sources under test
pairs=$(cd "$source" && python3 "$here/scripts/lane_pair.py" count) || fail "no lane pairs in the self-test"
[ "$pairs" -gt 0 ] || fail "no lane pairs in the self-test"
status=0
pair=0
while [ "$pair" -lt "$pairs" ]; do
  run="$out/pair$pair"
  mkdir -p "$run"
  counts=$(cd "$source" && python3 "$here/scripts/lane_pair.py" write --pair "$pair" --out "$run") ||
    fail "no stimulus for pair $pair"
  expected=$(cd "$source" && python3 "$here/scripts/lane_pair.py" expect --pair "$pair" --lanes "$lanes") ||
    fail "the model did not run pair $pair"
  expected_ends=$(cd "$source" && python3 "$here/scripts/lane_pair.py" accepted --pair "$pair" --lanes "$lanes") ||
    fail "the model did not run pair $pair"
  tiles=$(echo "$counts" | awk '{ print $2 }')
  beats=$(echo "$counts" | awk '{ print $4 }')

  timeout 600 vvp -n "$out/lane_pair.vvp" "+burst=$run/burst.hex" "+pixel=$run/pixel.hex" "+beats=$beats" \
    "+tiles=$tiles" > "$run/run.log" 2>&1 || true
  cat "$run/run.log"
  grep -q "PAIR FAIL" "$run/run.log" && fail "the bench reported a failure in pair $pair"
  grep -q "^PAIR DONE" "$run/run.log" || fail "the simulation of pair $pair gave no verdict"
  measured=$(sed -n 's/^tile [0-9]*: .* latency \(-*[0-9]*\)$/\1/p' "$run/run.log" | tr '\n' ' ' | sed 's/ $//')
  ends=$(sed -n 's/^tile [0-9]*: last beat accepted in cycle \([0-9]*\),.*/\1/p' "$run/run.log" |
    awk -v first="$first_offer" '{ printf "%s%d", (NR > 1 ? " " : ""), $1 - first }')
  [ "$(echo "$measured" | wc -w)" -eq "$tiles" ] ||
    fail "$(echo "$measured" | wc -w) latencies read for $tiles tiles in pair $pair"

  echo "pair $pair at LANES = $lanes: RTL $measured, model $expected"
  for value in $measured; do
    if [ "$value" -gt "$limit" ]; then
      echo "LANE PAIR FAIL: pair $pair takes $value cycles, above $limit"
      status=1
    fi
  done
  if [ "$measured" != "$expected" ]; then
    echo "LANE PAIR FAIL: pair $pair differs from the model"
    status=1
  fi
  if [ "$ends" != "$expected_ends" ]; then
    echo "LANE PAIR FAIL: pair $pair takes its tiles' last beats in cycles $ends, the model in $expected_ends"
    status=1
  fi
  pair=$((pair + 1))
done

[ "$status" -eq 0 ] && echo "LANE PAIR PASS"
exit "$status"
