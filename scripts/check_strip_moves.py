import os
import sys

import odb

MOVE_LIMIT = 0.15
failures = []


def check(item, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {item:<22} {detail}")
    if not passed:
        failures.append(item)


def load(path):
    if not os.path.exists(path):
        print(f"FAIL  files                  {path} does not exist")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def listed(names, count=6):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


if len(sys.argv) != 3:
    print("usage: check_strip_moves.py BASE_ODB REDUCED_ODB")
    sys.exit(2)
base = load(sys.argv[1])
reduced = load(sys.argv[2])
dbu = base.getDbUnitsPerMicron()
die = reduced.getDieArea()
core = reduced.getCoreArea()


def um(value):
    return value / dbu


def kind(inst):
    master = inst.getMaster()
    if master.isBlock():
        return "macro"
    if master.isFiller() or master.getName().startswith(("FILLER", "DECAP")):
        return "fill"
    if master.getType() == "CORE_WELLTAP":
        return "tap"
    return "cell"


def places(block):
    return {inst.getName(): (kind(inst), inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
            for inst in block.getInsts()}


base_places = places(base)
reduced_places = places(reduced)

# MOVED CELLS
# Standard cells are those of the base without fill, decap and taps. A cell
# that is gone or has another place or orientation counts as moved; a cell
# that only changed its size in place does not.
base_cells = [name for name, entry in base_places.items() if entry[0] == "cell"]
moved = [name for name in base_cells
         if name not in reduced_places or reduced_places[name][2:] != base_places[name][2:]]
removed = [name for name in base_cells if name not in reduced_places]
resized = [name for name in base_cells
           if name in reduced_places and reduced_places[name][1] != base_places[name][1]]
added = [name for name, entry in reduced_places.items() if entry[0] == "cell" and name not in base_places]
share = len(moved) / len(base_cells) if base_cells else 1.0
check("moved share", bool(base_cells) and share <= MOVE_LIMIT,
      f"{len(moved)} of {len(base_cells)} standard cells of the base moved ({share:.2%}), limit {MOVE_LIMIT:.0%}; "
      f"{len(removed)} removed, {len(resized)} resized, {len(added)} added")

# SRAMS
# Every macro keeps its master, place and orientation, and its halo stays
# clear of the reduced core's north edge.
faults = []
macros = [name for name, entry in base_places.items() if entry[0] == "macro"]
lowest_gap = None
for name in sorted(macros):
    if name not in reduced_places or reduced_places[name][1:] != base_places[name][1:]:
        faults.append(f"{name} moved or changed")
        continue
    inst = reduced.findInst(name)
    halo = inst.getHalo()
    top = inst.getBBox().yMax() + (halo.yMax() if halo is not None else 0)
    gap = core.yMax() - top
    lowest_gap = gap if lowest_gap is None else min(lowest_gap, gap)
    if gap < 0:
        faults.append(f"{name} with its halo reaches {um(top):.3f} um, above the core edge at {um(core.yMax()):.3f} um")
check("SRAMs", bool(macros) and not faults, "; ".join(faults[:6]) if faults else
      f"{len(macros)} macros in their base places; the highest, with its halo, ends {um(lowest_gap):.3f} um "
      f"below the reduced core edge")

# CEDED STRIP
# Nothing of the block stays beyond the reduced outline: rows past the core,
# tracks, supply shapes and routing obstructions past the die.
faults = []
rows = [row for row in reduced.getRows() if row.getBBox().yMax() > core.yMax()]
if rows:
    faults.append(f"{len(rows)} rows above the core edge")
for grid in reduced.getTrackGrids():
    for index in range(grid.getNumGridPatternsY()):
        origin, count, step = grid.getGridPatternY(index)
        if origin + (count - 1) * step > die.yMax():
            faults.append(f"{grid.getTechLayer().getName()} tracks up to {um(origin + (count - 1) * step):.3f} um")
supply = 0
for net in reduced.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        supply += sum(1 for box in swire.getWires() if box.yMax() > die.yMax())
    supply += sum(1 for bterm in net.getBTerms() for bpin in bterm.getBPins()
                  for box in bpin.getBoxes() if box.yMax() > die.yMax())
if supply:
    faults.append(f"{supply} supply shapes above the die")
obstructions = [o for o in reduced.getObstructions() if o.getBBox().yMax() > die.yMax()]
if obstructions:
    faults.append(f"{len(obstructions)} routing obstructions above the die")
blockages = [b for b in reduced.getBlockages() if b.getBBox().yMax() > core.yMax()]
if blockages:
    faults.append(f"{len(blockages)} placement blockages above the core")
check("ceded strip", not faults, "; ".join(faults[:6]) if faults else
      f"no row, track, supply shape, obstruction or blockage beyond the die top at {um(die.yMax()):.3f} um "
      f"and the core top at {um(core.yMax()):.3f} um")

print(f"FIGURE cells_moved_share {share:.4f}")
if failures:
    print(f"check_strip_moves: FAIL ({', '.join(failures)})")
    sys.exit(1)
print("check_strip_moves: PASS")
