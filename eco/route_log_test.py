"""Runs eco/route_log.py on router text of the form that the detailed router wrote in ECO 1's routes,
and on bad text that must be refused. Exit status 1 on any miss."""
import sys

import route_log

REPORT = """violation type: Metal Spacing
	srcs: net:_06530_ net:VDD
	bbox = ( 193.65, 94.986 ) - ( 195.79, 95.014 ) on Layer M6
violation type: Short
	srcs: net:lanes\\[0\\].decode_lane.next_data\\[6\\] net:_07113_
	bbox = ( 10, 20 ) - ( 10.5, 20.25 ) on Layer M2
"""
LOG = """[INFO DRT-0195] Start detailed routing.
[ERROR DRT-1231] Pin lanes\\[0\\].decode_lane.next_data\\[6\\]$_DFFE_PP_/SI does not have access point
[ERROR DRT-1231] Pin lanes\\[11\\].decode_lane.next_data\\[49\\]$_DFFE_PP_/SE does not have access point
[ERROR DRT-1231] Pin lanes\\[0\\].decode_lane.next_data\\[6\\]$_DFFE_PP_/SI does not have access point
"""
misses = []
cases = 0


def expect(name, got, want):
    global cases
    cases += 1
    if got != want:
        misses.append(f"{name}: got {got!r}, want {want!r}")


def refused(name, call):
    global cases
    cases += 1
    try:
        call()
    except ValueError:
        return
    misses.append(f"{name}: read without an error")


found = route_log.markers(REPORT)
expect("markers", [entry[1] for entry in found],
       [["_06530_", "VDD"], ["lanes\\[0\\].decode_lane.next_data\\[6\\]", "_07113_"]])
expect("marker box", found[0][0], (193.65, 94.986, 195.79, 95.014))
refused("a report without violation", lambda: route_log.markers("[INFO DRT-0199] Number of violations = 0.\n"))
refused("a marker without box", lambda: route_log.markers("violation type: Short\n\tsrcs: net:a net:b\n"))

first = "lanes\\[0\\].decode_lane.next_data\\[6\\]$_DFFE_PP_/SI"
second = "lanes\\[11\\].decode_lane.next_data\\[49\\]$_DFFE_PP_/SE"
expect("pins", route_log.new_pins(LOG, []), [first, second])
expect("pins not yet listed", route_log.new_pins(LOG, [first]), [second])
refused("a log whose pins are all listed", lambda: route_log.new_pins(LOG, [first, second]))
refused("a log without DRT-1231", lambda: route_log.new_pins("[ERROR DRT-0001] something else\n", []))

for miss in misses:
    print(f"route log test: {miss}")
print(f"route log test: {'FAIL' if misses else 'pass'}, {cases - len(misses)} of {cases} cases")
sys.exit(1 if misses else 0)
