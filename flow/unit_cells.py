import collections
import re
import sys

from openroad import Design, Tech

# Cells per unit, named by the first level of the instance path. Cells that
# placement adds have no path and are counted by their origin.
ADDED = [
    (re.compile(r"^(TAP|PHY_EDGE)"), "taps"),
    (re.compile(r"^spare_"), "spares"),
    (re.compile(r"^(input|output)\d+$"), "port buffers"),
    (re.compile(r"^(place|rebuffer|split|wire|clone|gate|max_cap|max_length|load_slew)\w*\d+$"),
     "repair buffers"),
]


def unit_of(inst):
    name = inst.getName().replace("\\", "")
    for pattern, label in ADDED:
        if pattern.match(name):
            return f"({label})"
    first = re.split(r"[./]", name, maxsplit=1)
    if len(first) == 1:
        return "(top)"
    return first[0]


tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

cells = collections.Counter()
threshold = collections.Counter()
flops = collections.Counter()
area = collections.Counter()
macros = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros += 1
        continue
    if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.getName().startswith(("FILLER", "DECAP")):
        continue
    unit = unit_of(inst)
    cells[unit] += 1
    vt = re.search(r"_ASAP7_75t_(SL|L|R)$", master.getName())
    threshold[vt.group(1) if vt else "other"] += 1
    area[unit] += master.getWidth() * master.getHeight() / dbu / dbu
    if master.isSequential():
        flops[unit] += 1

print(f"{'unit':<24} {'cells':>8} {'flops':>7} {'area um2':>10}")
for unit in sorted(cells, key=lambda u: (u.startswith("("), -cells[u])):
    print(f"{unit:<24} {cells[unit]:>8} {flops[unit]:>7} {area[unit]:>10.1f}")
print(f"{'total':<24} {sum(cells.values()):>8} {sum(flops.values()):>7} {sum(area.values()):>10.1f}")
print(f"macros {macros}")
total = sum(threshold.values())
print("threshold voltage: " + ", ".join(
    f"{name} {threshold[key]} ({threshold[key] / total:.1%})"
    for key, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT"), ("other", "other"))))
