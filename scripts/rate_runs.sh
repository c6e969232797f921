#!/bin/sh
# usage: scripts/rate_runs.sh [lanes] [output folder]
# sends streams of 144 tiles back to back through the RTL at the given LANES and fails when a stream
# is slower than its limit or when its rate differs from the cycle model's
set -eu
cd "$(dirname "$0")/.."

fail() {
  echo "RATE FAIL: $*"
  echo "RATE FAIL"
  exit 1
}

lanes=${1:-12}
out=${2:-build/rate/$lanes}

for tool in iverilog vvp python3 timeout awk; do
  command -v "$tool" >/dev/null 2>&1 || fail "$tool is not on PATH"
done
version=$(iverilog -V 2>/dev/null | sed -n '1s/^Icarus Verilog version \([0-9]*\).*/\1/p')
[ "${version:-0}" -ge 13 ] || fail "Icarus Verilog 13 or later is required"

limit=$(python3 scripts/rate_runs.py limit --lanes "$lanes") || fail "no limit at LANES = $lanes"
window=$(python3 scripts/rate_runs.py window) || fail "no measurement window"
first=${window% *}
last=${window#* }
span=$((last - first))
patterns=$(python3 scripts/rate_runs.py patterns) || fail "no patterns"

mkdir -p "$out"
out=$(cd "$out" && pwd)
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') ||
  fail "no design files in design.json"
for file in $files; do
  [ -f "$file" ] || fail "$file is missing"
done
sh scripts/cell_models.sh "$out/cells.v" $files || fail "no cell models"

# bench arrays sized for 144 worst-case tiles
if ! iverilog -g2012 -s fbd_lane_pair_tb -P "fbd_lane_pair_tb.LANES=$lanes" -P fbd_lane_pair_tb.BEAT_LIMIT=1728 \
    -P fbd_lane_pair_tb.TILE_LIMIT=144 -o "$out/rate.vvp" $files tb/models/*.sv "$out/cells.v" \
    tb/fbd_lane_pair_tb.sv > "$out/compile.log" 2>&1; then
  cat "$out/compile.log"
  fail "iverilog did not compile the design at LANES = $lanes"
fi

status=0
for pattern in $patterns; do
  run="$out/$(echo "$pattern" | tr ',' '_')"
  mkdir -p "$run"
  counts=$(python3 scripts/rate_runs.py write --pattern "$pattern" --out "$run") ||
    fail "no stimulus for $pattern"
  expected=$(python3 scripts/rate_runs.py expect --pattern "$pattern" --lanes "$lanes") ||
    fail "the model did not run $pattern"
  tiles=$(echo "$counts" | awk '{ print $2 }')
  beats=$(echo "$counts" | awk '{ print $4 }')

  # a cap of about twice the slowest limit, so that a stalled block ends in a bench failure
  timeout 900 vvp -n "$out/rate.vvp" "+burst=$run/burst.hex" "+pixel=$run/pixel.hex" "+beats=$beats" \
    "+tiles=$tiles" "+cycles=$((tiles * 48))" > "$run/run.log" 2>&1 || true
  grep -q "PAIR FAIL" "$run/run.log" && { grep "PAIR FAIL" "$run/run.log" | head -n 5; fail "the bench failed $pattern"; }
  grep -q "^ERROR" "$run/run.log" && { grep "^ERROR" "$run/run.log" | head -n 5; fail "an assertion failed in $pattern"; }
  grep -q "^PAIR DONE" "$run/run.log" || fail "the simulation of $pattern gave no verdict"

  # bench tiles count from 0
  ends=$(sed -n 's/^tile \([0-9]*\): 16th pixel beat in cycle \([0-9]*\)$/\1 \2/p' "$run/run.log")
  [ "$(echo "$ends" | wc -l)" -eq "$tiles" ] || fail "$(echo "$ends" | wc -l) tile ends read for $tiles tiles in $pattern"
  start=$(echo "$ends" | awk -v tile="$((first - 1))" '$1 == tile { print $2 }')
  end=$(echo "$ends" | awk -v tile="$((last - 1))" '$1 == tile { print $2 }')
  [ -n "$start" ] && [ -n "$end" ] || fail "no 16th pixel beat of tile $first or $last in $pattern"
  measured=$((end - start))
  model=$(echo "$expected" | awk '{ print $2 - $1 }')

  echo "$measured $model $limit $span" | awk -v pattern="$pattern" -v lanes="$lanes" '{
    printf "rate %s at LANES = %d: RTL %.2f, model %.2f, limit %.2f cycles a tile\n", pattern, lanes, $1 / $4,
      $2 / $4, $3 / $4 }'
  if [ "$measured" -gt "$limit" ]; then
    echo "RATE FAIL: $pattern takes $measured cycles over tiles $first to $last, above $limit"
    status=1
  fi
  if [ "$measured" -ne "$model" ]; then
    echo "RATE FAIL: $pattern takes $measured cycles over tiles $first to $last, the model $model"
    status=1
  fi
done

if [ "$status" -eq 0 ]; then
  echo "RATE PASS"
else
  echo "RATE FAIL"
fi
exit "$status"
