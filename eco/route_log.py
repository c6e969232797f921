"""What eco/route_keep.py reads of the detailed router's output: the markers of its violation report,
and the pins of DRT-1231 in its log. Each function raises ValueError on text it cannot read, so that a
report or log of another form stops the route instead of clearing nothing. eco/route_log_test.py runs
them on good and bad text."""
import re

BOX = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)")
PIN = re.compile(r"\[ERROR DRT-1231\] Pin (\S+) does not have access point")


def markers(text):
    """The router's violation report: a list of (box in um as x0, y0, x1, y1, names after 'net:')."""
    entries = text.split("violation type:")[1:]
    if not entries:
        raise ValueError("the report has no violation")
    result = []
    for entry in entries:
        box = BOX.search(entry)
        if box is None:
            raise ValueError(f"a marker has no box: {entry[:200]!r}")
        result.append((tuple(float(value) for value in box.groups()), re.findall(r"net:(\S+)", entry)))
    return result


def new_pins(log, known):
    """The pins that DRT-1231 names in the log and that the list known lacks, in the log's order."""
    new = [pin for pin in dict.fromkeys(PIN.findall(log)) if pin not in set(known)]
    if not new:
        raise ValueError("the log names no pin of DRT-1231 that the pin list lacks")
    return new
