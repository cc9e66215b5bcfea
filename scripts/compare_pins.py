import os
import sys

import odb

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
    print("usage: compare_pins.py BASE_ODB REDUCED_ODB")
    sys.exit(2)
base = load(sys.argv[1])
reduced = load(sys.argv[2])
dbu = base.getDbUnitsPerMicron()
base_die = base.getDieArea()
reduced_die = reduced.getDieArea()
drop = base_die.yMax() - reduced_die.yMax()


def pins(block):
    found = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        found[bterm.getName()] = sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                                        for bpin in bterm.getBPins() for box in bpin.getBoxes())
    return found


def side(shapes, die):
    edges = set()
    for _, x1, y1, x2, y2 in shapes:
        if x1 == die.xMin():
            edges.add("west")
        if x2 == die.xMax():
            edges.add("east")
        if y1 == die.yMin():
            edges.add("south")
        if y2 == die.yMax():
            edges.add("north")
    return edges.pop() if len(edges) == 1 else None


base_pins = pins(base)
reduced_pins = pins(reduced)
sides = {"west": [], "east": [], "south": [], "north": []}
faults = []

# PORTS
for name in sorted(set(base_pins) - set(reduced_pins)):
    faults.append(f"{name} is missing")
for name in sorted(set(reduced_pins) - set(base_pins)):
    faults.append(f"{name} is new")
for name in sorted(set(base_pins) & set(reduced_pins)):
    edge = side(base_pins[name], base_die)
    if edge is None or len(base_pins[name]) != 1:
        faults.append(f"{name} has {len(base_pins[name])} shapes on no single edge of the base")
        continue
    sides[edge].append(name)
check("ports", not faults, "; ".join(faults[:6]) if faults else
      f"{len(base_pins)} signal ports in both, " + ", ".join(f"{len(names)} {edge}" for edge, names in sides.items()))

# WEST, EAST AND SOUTH
# Layer and shape must be exactly those of the base.
for edge in ("west", "east", "south"):
    moved = [name for name in sides[edge] if reduced_pins[name] != base_pins[name]]
    detail = (f"{len(moved)} of {len(sides[edge])} differ from the base: " + listed(moved)) if moved else \
        f"{len(sides[edge])} pins identical to the base in layer and shape"
    check(f"{edge} pins", bool(sides[edge]) and not moved, detail)

# NORTH
# Each pin keeps its layer, x span and height and moves down by exactly the
# height that the die loses, so it ends on the reduced north edge. The
# order along the edge is compared on its own as well.
north = sides["north"]
faults = []
for name in north:
    layer, x1, y1, x2, y2 = base_pins[name][0]
    expected = [(layer, x1, y1 - drop, x2, y2 - drop)]
    if reduced_pins[name] != expected:
        got = reduced_pins[name][0] if reduced_pins[name] else None
        faults.append(f"{name} at {got}, expected {expected[0]}")
base_order = [name for _, name in sorted((base_pins[name][0][1], name) for name in north)]
reduced_order = [name for _, name in sorted((reduced_pins[name][0][1], name) for name in north
                                            if reduced_pins[name])]
order_faults = [f"position {index}: {first} in the base, {second} here"
                for index, (first, second) in enumerate(zip(base_order, reduced_order)) if first != second]
check("north pins", bool(north) and not faults,
      ("; ".join(faults[:4]) + (f" and {len(faults) - 4} more" if len(faults) > 4 else "")) if faults else
      f"{len(north)} pins on the reduced edge at {reduced_die.yMax() / dbu:.3f} um, {drop / dbu:.3f} um "
      f"below the base edge, in layer, x and size as in the base")
check("north order", bool(north) and not order_faults and len(base_order) == len(reduced_order),
      "; ".join(order_faults[:4]) if order_faults else
      f"{len(north)} pins in the base order from {base_order[0]} to {base_order[-1]}" if north else "no north pins")

if failures:
    print(f"compare_pins: FAIL ({', '.join(failures)})")
    sys.exit(1)
print("compare_pins: PASS")
