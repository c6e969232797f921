import sys
from pathlib import Path

from openroad import Design, Tech

SLVT_MAX_PCT = 32.0

if len(sys.argv) != 2 or not Path(sys.argv[1]).is_file():
    sys.exit("usage: slvt_share.py PLACED_ODB")
tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])

# cells as the limit counts them: no macros, taps, end caps or fill
cells = [inst.getMaster() for inst in design.getBlock().getInsts()
         if not inst.getMaster().isBlock()
         and inst.getMaster().getType() not in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER")
         and not inst.getMaster().getName().startswith(("FILLER", "DECAP", "TAPCELL"))]
if not cells:
    sys.exit("slvt_share: no cells in the database")
slvt = sum(master.getName().endswith("_SL") for master in cells)
share = 100.0 * slvt / len(cells)
passed = share <= SLVT_MAX_PCT
print(f"slvt_pct {share:.1f} ({slvt} of {len(cells)} cells, at most {SLVT_MAX_PCT:g})")
print(f"{int(passed)} passed, {int(not passed)} failed")
sys.exit(0 if passed else 1)
