#!/usr/bin/env bash
set -euo pipefail

def=$INPUT
gds=$OUTPUT
stem=${gds%.gds}
python=${PYTHON:-python3}
export GDS_ALLOW_EMPTY

# inputs
macro_lefs=()
for macro in $MACRO_NAMES; do
  macro_lefs+=("$PLATFORM_DIR/lef/$macro.lef")
done
for file in "$def" "$TECH_LEF" $CELL_LEFS "${macro_lefs[@]}" $CELL_GDS \
    "$PLATFORM_DIR/KLayout/asap7.lyt" "$FLOW_HOME/util/generate_klayout_tech.py" "$FLOW_HOME/util/def2stream.py"; do
  if [ ! -s "$file" ]; then
    echo "gds: missing input $file" >&2
    exit 1
  fi
done
command -v klayout >/dev/null || { echo "gds: klayout is not on PATH" >&2; exit 1; }

# technology file
# KLayout resolves the LEF paths from the DEF's folder, so they are written relative to it.
# Region and blockage outlines are left out because KLayout puts them on a free layer number,
# which was the n-well layer (1/0) in a run without the technology LEF.
"$python" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$PLATFORM_DIR/KLayout/asap7.lyt" \
  --output "$stem.lyt" \
  --lef-files "$TECH_LEF" $CELL_LEFS "${macro_lefs[@]}" \
  --reference-dir "$(dirname "$def")"
sed -i -e 's|<produce-regions>true<|<produce-regions>false<|' \
  -e 's|<produce-placement-blockages>true<|<produce-placement-blockages>false<|' "$stem.lyt"

# stream and merge
rm -f "$gds" "$stem.partial.gds"
status=0
klayout -zz -rd design_name="$DESIGN" -rd in_def="$def" -rd in_files="$CELL_GDS" \
  -rd seal_file= -rd out_file="$stem.partial.gds" -rd tech_file="$stem.lyt" -rd layer_map= \
  -r "$FLOW_HOME/util/def2stream.py" > "$stem.stream.log" 2>&1 || status=$?
grep -v "^\[INFO\] '" "$stem.stream.log"
if [ "$status" -ne 0 ]; then
  echo "gds: klayout stopped with status $status" >&2
  exit 1
fi

# a LEF that KLayout could not read costs vias and cells with a warning only
# DEF units of 1000 per um fall on the GDS grid of 0.25 nm, and the regions are left out above
unexpected=$(grep -i -E "warning|error" "$stem.stream.log" \
  | grep -v -E "^Warning: No mapping for purpose 'REGION' - layer is ignored " \
  | grep -v -E "DEF UNITS does not match reader DBU \(DEF UNITS is 1000 and corresponds to a DBU of 0\.001, but reader DBU is set to 0\.00025\)" \
  | grep -v -E "^\[WARNING\] LEF Cell '[A-Za-z0-9_]+' ignored\. Matches GDS_ALLOW_EMPTY\.$" || true)
if [ -n "$unexpected" ]; then
  echo "gds: unexpected messages from klayout:" >&2
  echo "$unexpected" | head -20 >&2
  exit 1
fi

# written layout against the DEF
"$python" - "$def" "$stem.partial.gds" "$stem.lyt" $CELL_GDS <<'EOF'
import re
import sys

import klayout.db as db

def_file, gds_file, lyt_file, *cell_gds = sys.argv[1:]
design = None
placed = []
vias = set()
keywords = {"NEW", "RECT", "MASK", "VIRTUAL", "DO", "BY", "STEP"}
section = None
with open(def_file) as file:
    for line in file:
        words = line.split()
        if not words:
            continue
        if words[0] == "DESIGN":
            design = words[1]
        elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            if {"PLACED", "FIXED", "COVER"} & set(words):
                placed.append(words[2])
        elif section in ("NETS", "SPECIALNETS"):
            vias.update(name for name in re.findall(r"\)\s+([A-Za-z_][\w.$-]*)", line) if name not in keywords)

layout = db.Layout()
layout.read(gds_file)
cells = {cell.name: cell for cell in layout.each_cell()}
tops = [cell.name for cell in layout.top_cells()]
problems = []
if tops != [design]:
    problems.append(f"top cells {tops}, expected [{design}]")

# every layer is the platform's or the cell library's
technology = open(lyt_file).read()
known = set(re.findall(r"'[^':]+ : (\d+/\d+)'", technology))
cut_layers = set(re.findall(r"'V\d : (\d+/\d+)'", technology))
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    known.update(library.get_info(index).to_s() for index in library.layer_indexes())
for index in layout.layer_indexes():
    if layout.get_info(index).to_s() not in known:
        problems.append(f"layer {layout.get_info(index)} is neither the platform's nor the cell library's")

# every placed component is an instance, and every via used has its cut shapes
instances = 0
if design in cells:
    instances = sum(inst.size() for inst in cells[design].each_inst()
                    if not layout.cell(inst.cell_index).name.startswith("VIA_"))
if instances != len(placed):
    problems.append(f"{instances} cell instances for {len(placed)} placed components")
empty = sorted(name for name in set(placed) if name in cells and cells[name].is_empty())
for name in sorted(set(placed) - set(cells)):
    problems.append(f"no cell for master {name}")
cut_indexes = [index for index in layout.layer_indexes() if layout.get_info(index).to_s() in cut_layers]
for name in sorted(vias):
    cell = cells.get("VIA_" + name)
    if cell is None or not any(cell.shapes(index).size() for index in cut_indexes):
        problems.append(f"via {name} has no cut shapes")

for problem in problems[:20]:
    print("gds:", problem, file=sys.stderr)
if len(problems) > 20:
    print(f"gds: {len(problems) - 20} more problems", file=sys.stderr)
print(f"gds: {layout.cells()} cells, {len(tops)} top cell ({' '.join(tops)}), {instances} cell instances, "
      f"{len(vias)} vias, empty cells {' '.join(empty) or 'none'}")
sys.exit(1 if problems else 0)
EOF

mv "$stem.partial.gds" "$gds"
