import collections
import fnmatch
import json
import os
import re
import subprocess
import sys

from openroad import Design, Tech

failures = []


def check(item, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {item:<22} {detail}")
    if not passed:
        failures.append(item)


def listed(faults, count=4):
    return "; ".join(faults[:count]) + (f" and {len(faults) - count} more" if len(faults) > count else "")


def stop(item, detail):
    print(f"FAIL  {item:<22} {detail}")
    print(f"check_spares: FAIL ({item})")
    sys.exit(1)


def setting(name):
    if name not in os.environ:
        stop("settings", f"{name} is not set; run through make check_spares")
    return os.environ[name]


def read_text(path):
    if not os.path.exists(path):
        stop("files", f"{path} does not exist")
    with open(path) as source:
        return source.read()


project_dir = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
odb_path = os.environ.get("CHECK_ODB") or os.path.join(setting("RESULTS_DIR"), "6_final.odb")
base_path = os.environ.get("BASE_ODB", "")
flops_free = os.environ.get("SPARE_FLOPS_FREE", "0") == "1"
dont_use = setting("DONT_USE_CELLS").split()
plan_text = read_text(os.path.join(setting("FLOORPLAN_PLAN"), "plan.tcl"))
spare_text = read_text(os.path.join(project_dir, "flow", "spares.tcl"))


# PLAN
# The settings are the lines of flow/spares.tcl that the insertion reads.
def tcl_setting(text, name):
    match = re.search(rf"^\s*set ::{name} (\{{[^}}\n]*\}}|\S+)\s*$", text, re.M)
    if match is None:
        stop("settings", f"no 'set ::{name}' line")
    return match.group(1).strip("{}").split()


try:
    prefix = tcl_setting(spare_text, "spare_prefix")[0]
    flavour = tcl_setting(spare_text, "spare_flavour")[0]
    group_list = tcl_setting(spare_text, "spare_group")
    tie = tcl_setting(spare_text, "spare_tie")[0]
    pitch_x_um, pitch_y_um = (float(value) for value in tcl_setting(spare_text, "spare_pitch"))
    reach_um = float(tcl_setting(spare_text, "spare_reach")[0])
    legal_um = float(tcl_setting(spare_text, "spare_legal")[0])
    strip_um = [float(value) for value in tcl_setting(plan_text, "plan_strip")]
    group_cells = [tie]
    for cell, count in zip(group_list[0::2], group_list[1::2]):
        group_cells += [cell] * int(count)
    if len(group_list) % 2 or len(strip_um) != 4:
        raise ValueError("odd cell list or strip")
except ValueError as error:
    stop("settings", f"unreadable plan value: {error}")


# The state of every spare: master, place, orientation, status, dont_touch
# and the net of each pin.
def spare_state(database_block):
    state = {}
    for inst in database_block.getInsts():
        if inst.getName().startswith(prefix):
            pins = sorted([i.getMTerm().getName(), i.getNet().getName() if i.getNet() else ""]
                          for i in inst.getITerms() if i.getSigType() not in ("POWER", "GROUND"))
            state[inst.getName()] = [inst.getMaster().getName(), list(inst.getLocation()), inst.getOrient(),
                                     inst.getPlacementStatus(), inst.isDoNotTouch(), pins]
    return state


tech = Tech()


def read_database(path, item):
    if not os.path.exists(path):
        stop(item, f"{path} does not exist")
    design = Design(tech)
    try:
        design.readDb(path)
    except RuntimeError as error:
        stop(item, f"{path} cannot be read: {error}")
    return design.getBlock()


# A second database is read in a session of its own, which prints its
# spares' state for the comparison against the base below.
if "SPARE_STATE_OF" in os.environ:
    print(json.dumps(spare_state(read_database(os.environ["SPARE_STATE_OF"], "unchanged"))))
    sys.exit(0)

block = read_database(odb_path, "database")
db = block.getDataBase()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
rows = list(block.getRows())
if not rows:
    stop("database", f"{odb_path} has no rows")
site_width = rows[0].getSite().getWidth()
row_height = rows[0].getSite().getHeight()


def um(value):
    return value / dbu


def to_dbu(value):
    return int(round(value * dbu))


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


# GRID
# The points and keep-outs of flow/spares.tcl, computed again from the
# database's core, its macros with their halos and the plan's strip.
masters = {}
for cell in group_cells:
    master = db.findMaster(cell + flavour)
    if master is None:
        stop("settings", f"{cell + flavour} is not in the kit")
    masters[cell] = master
group_width = sum(masters[cell].getWidth() for cell in group_cells)
margin = die.yMax() - core.yMax()
ceiling = core.yMin() + (to_dbu(strip_um[1]) - margin - core.yMin()) // row_height * row_height
legal = to_dbu(legal_um)
keepouts = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        halo = inst.getHalo()
        grow = (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) if halo is not None else (0, 0, 0, 0)
        keepouts.append((inst.getName(), box.xMin() - grow[0], box.yMin() - grow[1],
                         box.xMax() + grow[2], box.yMax() + grow[3]))


def overlaps(x1, y1, x2, y2, keepout):
    return x1 < keepout[3] and x2 > keepout[1] and y1 < keepout[4] and y2 > keepout[2]


pitch_x, pitch_y = to_dbu(pitch_x_um), to_dbu(pitch_y_um)
points = {}
dropped = 0
row = 0
while core.yMin() + pitch_y // 2 + row * pitch_y < ceiling:
    point_y = core.yMin() + pitch_y // 2 + row * pitch_y
    y = core.yMin() + (point_y - core.yMin()) // row_height * row_height
    shift = pitch_x // 2 if row % 2 else 0
    column = 0
    while core.xMin() + pitch_x // 2 + column * pitch_x - shift < core.xMax():
        point_x = core.xMin() + pitch_x // 2 + column * pitch_x - shift
        x = core.xMin() + (point_x - group_width // 2 - core.xMin()) // site_width * site_width
        free = (x >= core.xMin() and x + group_width <= core.xMax() and y + row_height + legal <= ceiling
                and not any(overlaps(x, y, x + group_width, y + row_height, k) for k in keepouts))
        if free:
            points[(column, row)] = (x, y)
        else:
            dropped += 1
        column += 1
    row += 1

# GROUPS AND MIX
name_pattern = re.compile(rf"^{re.escape(prefix)}(\d+)_(\d+)_([A-Za-z0-9]+)_(\d+)$")
spares = [inst for inst in block.getInsts() if inst.getName().startswith(prefix)]
groups = collections.defaultdict(dict)
strays = []
for inst in spares:
    match = name_pattern.match(inst.getName())
    if match is None:
        strays.append(inst.getName())
        continue
    key = (int(match.group(1)), int(match.group(2)))
    groups[key][(match.group(3), int(match.group(4)))] = inst

missing = sorted(set(points) - set(groups))
extra = sorted(set(groups) - set(points))
check("groups", bool(points) and not missing and not extra,
      f"{len(groups)} groups on {len(points)} grid points of {pitch_x_um} x {pitch_y_um} um, "
      f"{dropped} points on macros or the strip" if not missing and not extra and points else
      f"{len(points)} grid points; without a group: {missing[:6]}; groups off the grid: {extra[:6]}")

expected = collections.Counter(group_cells)
faults = []
for key in sorted(groups):
    found = groups[key]
    kinds = collections.Counter(cell for cell, _ in found)
    if kinds != expected:
        lost = expected - kinds
        added = kinds - expected
        faults.append(f"group {key[0]}_{key[1]} lacks {dict(lost)} and has {dict(added)} extra")
    for (cell, index), inst in found.items():
        if index >= expected[cell]:
            faults.append(f"{inst.getName()} is numbered beyond the group's {expected[cell]}")
        if cell in masters and inst.getMaster().getName() != cell + flavour:
            faults.append(f"{inst.getName()} is a {inst.getMaster().getName()}")
barred = [f"{cell + flavour} ({pattern})" for cell in sorted(set(group_cells)) for pattern in dont_use
          if fnmatch.fnmatchcase(cell + flavour, pattern)]
if barred:
    faults.append("barred by DONT_USE_CELLS: " + ", ".join(barred))
if strays:
    faults.append(f"{len(strays)} cells under the prefix outside the naming scheme, such as {strays[0]}")
area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in spares)
mix = ", ".join(f"{count} {cell}" for cell, count in expected.items())
check("mix", not faults, listed(faults) if faults else f"{len(spares)} cells, {area:.1f} um2; each group {mix}")

# POSITION
# Each cell against its slot in its group's row, as inserted, after the
# detailed placer moved it.
worst = (0, "")
faults = []
unplaced = [inst.getName() for inst in spares if not inst.isPlaced()]
for key, found in groups.items():
    if key not in points:
        continue
    x, y = points[key]
    for cell_index, cell in enumerate(group_cells):
        index = group_cells[:cell_index].count(cell)
        inst = found.get((cell, index))
        if inst is not None:
            location_x, location_y = inst.getLocation()
            moved = abs(location_x - x) + abs(location_y - y)
            if moved > worst[0]:
                worst = (moved, inst.getName())
            if moved > legal:
                faults.append(f"{inst.getName()} {um(moved):.2f} um from its slot")
        x += masters[cell].getWidth()
if unplaced:
    faults.insert(0, f"{len(unplaced)} spares unplaced, such as {unplaced[0]}")
check("position", not faults, listed(faults) if faults else
      f"every spare within {legal_um} um of its slot, the farthest {um(worst[0]):.2f} um"
      + (f" ({worst[1]})" if worst[1] else ""))

# KEEP-OUTS
faults = []
for inst in spares:
    box = inst.getBBox()
    for keepout in keepouts:
        if overlaps(box.xMin(), box.yMin(), box.xMax(), box.yMax(), keepout):
            faults.append(f"{inst.getName()} on {keepout[0]} or its halo")
check("macros", not faults, listed(faults) if faults else
      f"no spare on any of the {len(keepouts)} macros or their halos")

faults = [f"{inst.getName()} reaches {um(inst.getBBox().yMax()):.3f} um" for inst in spares
          if inst.getBBox().yMax() > ceiling]
check("strip", not faults, listed(faults) if faults else
      f"every spare below {um(ceiling):.3f} um, the reduced revision's core edge")

# REACH
# A unit is the top-level module instance that a cell's name begins with.
# Every cell of every unit must lie within the reach (width plus height) of
# the centre of a group.
group_centres = []
for found in groups.values():
    xs, ys = zip(*(centre(inst) for inst in found.values()))
    group_centres.append((sum(xs) / len(xs), sum(ys) / len(ys)))
reach = to_dbu(reach_um)
units = collections.defaultdict(lambda: [0, 0.0, ""])
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.isFiller() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
        continue
    parts = re.split(r"[./]", inst.getName().replace("\\", ""), maxsplit=1)
    if len(parts) == 1:
        continue
    x, y = centre(inst)
    distance = min((abs(x - gx) + abs(y - gy) for gx, gy in group_centres), default=float("inf"))
    entry = units[parts[0]]
    entry[0] += 1
    if distance > entry[1]:
        entry[1], entry[2] = distance, inst.getName()
if not units or not group_centres:
    check("reach", False, "no cell of any unit found" if not units else "no spare group to measure from")
for unit in sorted(units) if group_centres else []:
    count, distance, farthest = units[unit]
    check("reach", distance <= reach,
          f"{unit}: {count} cells, the farthest {um(distance):.1f} um from a group ({farthest}), "
          f"limit {reach_um} um")

# CONNECTIONS
# Every input but the flop's clock is on its group's tie-low net, which the
# group's tie cell drives and only the group loads. The flop's clock traces
# back to clk, and every other output is open.
clock_port = block.findBTerm("clk")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")


def clock_of(iterm, gates=None):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = next((i for i in net.getITerms() if i.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        name = inst.getMaster().getName()
        if name.startswith("ICG"):
            if gates is not None:
                gates.append(inst.getName())
            net = inst.findITerm("CLK").getNet()
        elif PASS_THROUGH.match(name):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


tie_faults = []
clock_faults = []
# A spare flop under a clock gate copy sees no edge while the gate is
# closed; a change that needs a free-running clock moves it to a buffer's
# leaf first, so these flops are named.
gated = []
output_faults = []
for key, found in groups.items():
    group_name = f"{prefix}{key[0]}_{key[1]}"
    low = block.findNet(f"{group_name}_low")
    ties = [inst for (cell, _), inst in found.items() if cell == tie]
    if low is None or not ties:
        tie_faults.append(f"{group_name} has no tie-low net or tie cell")
        continue
    drivers = [i for i in low.getITerms() if i.isOutputSignal()]
    if len(drivers) != 1 or drivers[0].getInst().getName() not in {t.getName() for t in ties}:
        tie_faults.append(f"{low.getName()} is driven by {[d.getInst().getName() for d in drivers]}")
    strangers = [i.getInst().getName() for i in low.getITerms() if not i.getInst().getName().startswith(group_name + "_")]
    if strangers or low.getBTermCount():
        tie_faults.append(f"{low.getName()} reaches {(strangers + [b.getName() for b in low.getBTerms()])[:3]}")
    for (cell, _), inst in found.items():
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
            if iterm.isInputSignal() and inst.getMaster().isSequential() and iterm.getMTerm().getName() == "CLK":
                gates = []
                if clock_port is None or clock_of(iterm, gates) != "clk":
                    clock_faults.append(f"{pin} is not clocked from clk")
                elif gates:
                    gated.append(f"{inst.getName()} under {gates[0]}")
            elif iterm.isInputSignal():
                if net is None or net.getName() != low.getName():
                    tie_faults.append(f"{pin} is on {net.getName() if net else 'no net'}")
            elif cell == tie:
                if net is None or net.getName() != low.getName():
                    tie_faults.append(f"{pin} does not drive {low.getName()}")
            elif net is not None and (net.getITermCount() > 1 or net.getBTermCount() > 0):
                output_faults.append(f"{pin} drives {net.getName()}")
check("ties", not tie_faults, listed(tie_faults) if tie_faults else
      f"every input of {len(groups)} groups on its group's tie low")
check("clocks", not clock_faults, listed(clock_faults) if clock_faults else
      f"{sum(1 for inst in spares if inst.getMaster().isSequential())} spare flops clocked from clk, "
      f"{len(gated)} of them through a clock gate" + (f": {', '.join(sorted(gated))}" if gated else ""))
check("outputs", not output_faults, listed(output_faults) if output_faults else
      "every output but the ties' open")

# PROTECTION
# Gates and ties are dont_touch from their insertion. Flops stay free until
# the tree is built (SPARE_FLOPS_FREE=1 before it), and then every spare is
# dont_touch and FIRM.
faults = []
for inst in spares:
    flop = inst.getMaster().isSequential()
    if flop and flops_free:
        if inst.isDoNotTouch():
            faults.append(f"{inst.getName()} is dont_touch before the tree")
        continue
    if not inst.isDoNotTouch():
        faults.append(f"{inst.getName()} is not dont_touch")
    if not flops_free and inst.getPlacementStatus() != "FIRM":
        faults.append(f"{inst.getName()} is {inst.getPlacementStatus()}, not FIRM")
check("dont_touch", bool(spares) and not faults, listed(faults) if faults else "no spare cell found" if not spares else
      "gates and ties dont_touch, flops free for the tree" if flops_free else "every spare dont_touch and FIRM")

# AGAINST THE BASE
# The reduced revision keeps every spare of its base unchanged.
if base_path:
    session = subprocess.run([os.environ.get("OPENROAD_EXE", "openroad"), "-python", "-no_splash", "-exit",
                              os.path.abspath(__file__)], env=dict(os.environ, SPARE_STATE_OF=base_path),
                             capture_output=True, text=True)
    found = [line for line in session.stdout.splitlines() if line.startswith(("{", "FAIL"))]
    if session.returncode != 0 or not found or not found[-1].startswith("{"):
        check("unchanged", False, found[0][29:] if found else
              f"the session reading {base_path} ended with exit {session.returncode}")
    else:
        before = json.loads(found[-1])
        after = spare_state(block)
        changed = sorted(name for name in before if name in after and before[name] != after[name])
        lost = sorted(set(before) - set(after))
        new = sorted(set(after) - set(before))
        faults = [f"{name} changed" for name in changed[:3]] + [f"{name} removed" for name in lost[:3]] + \
                 [f"{name} added" for name in new[:3]]
        check("unchanged", bool(before) and not faults,
              "; ".join(faults) + f" ({len(changed)} changed, {len(lost)} removed, {len(new)} added)"
              if faults or not before else f"all {len(before)} spares of {os.path.basename(base_path)} unchanged")

if failures:
    print(f"check_spares: FAIL ({', '.join(sorted(set(failures), key=failures.index))})")
    sys.exit(1)
print("check_spares: PASS")
