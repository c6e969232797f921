#!/bin/bash
# Runs eco/route_keep.py until the route ends clean, at most ECO_ROUTE_RUNS times:
#   status 3: the router stopped with DRT-1231, and the pins it named are in PINS; the same input again
#   status 0 with violations left in the router's report: the result again, with the nets at its markers
# INPUT, OUTPUT, BEFORE, BUILD_DIR and LOG as for eco/route_keep.py, and OPENROAD_PYTHON the command that
# runs it; PINS_SEED, if set, the pins to clear from the first run. PINS from an earlier run are kept unless ECO_ROUTE_FRESH is 1. Ends with status 1 when the last
# run leaves violations, with its result moved to OUTPUT's name ending in _failed.odb.
set -u
: "${INPUT:?}" "${OUTPUT:?}" "${BEFORE:?}" "${BUILD_DIR:?}" "${LOG:?}" "${ECO_ROUTE_RUNS:?}" "${OPENROAD_PYTHON:?}"
export PINS=$BUILD_DIR/route_pins.txt
report=$BUILD_DIR/reports/6_3_route_drc.rpt
if [ "${ECO_ROUTE_FRESH:-1}" = 1 ]; then
  rm -f "$PINS" "$LOG" "$BUILD_DIR"/route_markers_*.rpt
fi
# PINS_SEED: pins that DRT-1231 named in an earlier build of the same stage, cleared from the first run
if [ -n "${PINS_SEED:-}" ] && [ ! -f "$PINS" ]; then
  cp "$PINS_SEED" "$PINS" || exit 1
fi
input=$INPUT
before=$BEFORE
export MARKERS=
status=1
for run in $(seq "$ECO_ROUTE_RUNS"); do
  rm -f "$report"
  INPUT=$input BEFORE=$before $OPENROAD_PYTHON eco/route_keep.py >> "$LOG" 2>&1
  status=$?
  if [ $status -eq 3 ]; then
    continue
  fi
  [ $status -eq 0 ] || break
  if [ ! -f "$report" ]; then
    echo "route keep: the router wrote no report $report" >> "$LOG"
    status=1
    break
  fi
  count=$(grep -c '^violation type:' "$report")
  echo "route keep: run $run ends with $count violations" >> "$LOG"
  [ "$count" -eq 0 ] && break
  status=1
  MARKERS=$BUILD_DIR/route_markers_$run.rpt
  cp "$report" "$MARKERS"
  input=$OUTPUT
  before=$OUTPUT
done
grep '^route keep' "$LOG"
# a result with violations is kept apart, so that make does not take it for the stage's output
if [ $status -ne 0 ] && [ -f "$OUTPUT" ]; then
  mv "$OUTPUT" "${OUTPUT%.odb}_failed.odb"
fi
exit $status
