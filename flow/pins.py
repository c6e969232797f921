import os
import re
import sys

import odb
from openroad import Design, Tech

setting = os.environ.get

tech = Tech()
design = Design(tech)
design.readDb(setting("INPUT"))
block = design.getBlock()
layers = block.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


# burst_data bits sit beside the buffer macro that stores them: the south half of the edge carries
# slices 0 and 2 (south macros), the north half slices 1 and 3, with the handshake in the middle
def burst_order(name):
    if name.startswith("burst_data"):
        index = bit(name)
        return (2 * (index // 64 % 2), index // 128, index)
    return (1, 0, natural(name))


def south_order(name):
    if name.startswith("reg_") and name not in ("reg_clk", "reg_rst_n"):
        group = 0
    elif name.startswith("scan_"):
        group = 2
    else:
        group = 1
    return (group, natural(name))


edges = {
    "west": (re.compile(r"burst_"), setting("PIN_LAYER_WEST"), burst_order),
    "east": (re.compile(r"pixel_"), setting("PIN_LAYER_EAST"), natural),
    "south": (re.compile(r"reg_|clk$|rst_n$|scan_"), setting("PIN_LAYER_SOUTH"), south_order),
}

ports = {edge: [] for edge in edges}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    edge = next((edge for edge, (pattern, _, _) in edges.items() if pattern.match(name)), None)
    if edge is None:
        sys.exit(f"pins: no edge for port {name}")
    ports[edge].append(bterm)

supply = [box for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")
          for wire in net.getSWires() for box in wire.getWires()]

step = int(setting("PIN_PITCH_TRACKS"))
depth = int(0.3 * dbu)
for edge, (_, layer_name, order) in edges.items():
    layer = layers.findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    vertical = edge == "south"
    tracks = grid.getGridX() if vertical else grid.getGridY()
    low, high = (core.xMin(), core.xMax()) if vertical else (core.yMin(), core.yMax())
    clearance = layer.getSpacing() + layer.getWidth() // 2

    # free tracks: inside the core span and clear of the supply straps on the pin layer
    blocked = [(box.xMin(), box.xMax()) if vertical else (box.yMin(), box.yMax())
               for box in supply if box.getTechLayer() == layer]
    free = [track for track in tracks if low <= track <= high
            and not any(start - clearance < track < end + clearance for start, end in blocked)]
    chosen = free[::step]
    names = sorted(ports[edge], key=lambda bterm: order(bterm.getName()))
    if len(names) > len(chosen):
        sys.exit(f"pins: {len(names)} ports do not fit the {len(chosen)} free tracks of the {edge} edge")
    first = (len(chosen) - len(names)) // 2

    half = layer.getWidth() // 2
    for bterm, track in zip(names, chosen[first:]):
        for old in bterm.getBPins():
            odb.dbBPin_destroy(old)
        pin = odb.dbBPin_create(bterm)
        if edge == "west":
            odb.dbBox_create(pin, layer, die.xMin(), track - half, die.xMin() + depth, track + half)
        elif edge == "east":
            odb.dbBox_create(pin, layer, die.xMax() - depth, track - half, die.xMax(), track + half)
        else:
            odb.dbBox_create(pin, layer, track - half, die.yMin(), track + half, die.yMin() + depth)
        pin.setPlacementStatus("FIRM")
    span = (chosen[first], chosen[first + len(names) - 1])
    print(f"pins: {len(names)} on the {edge} edge, {layer_name}, "
          f"{span[0] / dbu:.3f} to {span[1] / dbu:.3f} um")

design.writeDb(setting("OUTPUT"))
