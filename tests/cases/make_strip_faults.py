import math
import os
import re
import subprocess
import sys

# Each bad copy of the reduced database carries one fault, and the check
# named here must fail on exactly these items and on no other.
FAULTS = {
    "west_pin": ("compare_pins.py", {"west pins"}),
    "north_swap": ("compare_pins.py", {"north pins", "north order"}),
    "cells_moved": ("check_strip_moves.py", {"moved share"}),
    "sram_moved": ("check_strip_moves.py", {"SRAMs"}),
    "band_left": ("check_strip_moves.py", {"ceded strip"}),
    "utilization": ("check_layout.py", {"utilization"}),
}
LAYOUT_SETTINGS = {"UTIL_TARGET": os.environ.get("UTIL_TARGET", "54"), "UTIL_TOLERANCE": "1"}
here = os.path.dirname(os.path.abspath(__file__))
scripts = os.path.join(here, "..", "..", "scripts")
openroad = os.environ.get("OPENROAD_EXE", "openroad")


def plant(fault, good_path, bad_path, base_path):
    import odb
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(good_path)
    block = design.getBlock()
    db = block.getDataBase()
    layers = db.getTech()
    die = block.getDieArea()
    core = block.getCoreArea()
    site_width = next(iter(block.getRows())).getSite().getWidth()

    if fault == "west_pin":
        # leg_valid rises by one M4 track on its edge.
        bpin = next(iter(block.findBTerm("leg_valid").getBPins()))
        box = next(iter(bpin.getBoxes()))
        layer, x1, y1, x2, y2 = box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()
        odb.dbBox_destroy(box)
        step = layer.getPitch()
        odb.dbBox_create(bpin, layer, x1, y1 + step, x2, y2 + step)

    elif fault == "north_swap":
        # Two neighbours on the north edge trade places.
        north = sorted((box.xMin(), bterm.getName()) for bterm in block.getBTerms()
                       for bpin in bterm.getBPins() for box in bpin.getBoxes() if box.yMax() == die.yMax())
        first, second = (block.findBTerm(name) for _, name in north[10:12])
        places = []
        for bterm in (first, second):
            bpin = next(iter(bterm.getBPins()))
            box = next(iter(bpin.getBoxes()))
            places.append((bpin, box, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        for (bpin, box, *_), (_, _, layer, x1, y1, x2, y2) in zip(places, reversed(places)):
            odb.dbBox_destroy(box)
            odb.dbBox_create(bpin, layer, x1, y1, x2, y2)

    elif fault == "cells_moved":
        # One standard cell in six moves by one site.
        cells = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"
                 and not inst.getMaster().isFiller()]
        for inst in cells[::6]:
            x, y = inst.getLocation()
            inst.setLocation(x + site_width, y)

    elif fault == "sram_moved":
        inst = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
        status = inst.getPlacementStatus()
        inst.setPlacementStatus("PLACED")
        x, y = inst.getLocation()
        inst.setLocation(x - site_width, y)
        inst.setPlacementStatus(status)

    elif fault == "band_left":
        # One M7 band keeps the base's full height.
        base_db = odb.dbDatabase.create()
        odb.read_db(base_db, base_path)
        base_top = base_db.getChip().getBlock().getDieArea().yMax()
        m7 = layers.findLayer("M7")
        obstruction = next(o for o in block.getObstructions() if o.getBBox().getTechLayer() == m7)
        box = obstruction.getBBox()
        x1, y1, x2 = box.xMin(), box.yMin(), box.xMax()
        odb.dbObstruction_destroy(obstruction)
        odb.dbObstruction_create(block, m7, x1, y1, x2, base_top)

    elif fault == "utilization":
        # 256x64 macros are stacked in the core's corner until utilization
        # lies half a point above the band, whatever the good database reads.
        master = db.findMaster("fakeram_256x64")
        used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
                   if not inst.getMaster().getName().startswith(("FILLER", "DECAP")))
        ceiling = (float(LAYOUT_SETTINGS["UTIL_TARGET"]) + float(LAYOUT_SETTINGS["UTIL_TOLERANCE"]) + 0.5) / 100
        missing = ceiling * core.dx() * core.dy() - used
        count = max(1, math.ceil(missing / (master.getWidth() * master.getHeight())))
        for index in range(count):
            inst = odb.dbInst_create(block, master, f"strip_fault_ram_{index}")
            inst.setLocation(core.xMin(), core.yMin())
            inst.setPlacementStatus("PLACED")

    odb.write_db(db, bad_path)


def run_check(script, odb_path, base_path):
    command = [openroad, "-python", "-no_splash", "-exit", os.path.join(scripts, script)]
    env = dict(os.environ)
    if script == "check_layout.py":
        env.update(CHECK_ODB=odb_path, **LAYOUT_SETTINGS)
    else:
        command += [base_path, odb_path]
    result = subprocess.run(command, env=env, capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if re.match(r"(PASS|FAIL)  ", line)]
    failed = {line[6:28].strip() for line in lines if line.startswith("FAIL")}
    return result.returncode, failed, lines


if "STRIP_FAULT" in os.environ:
    plant(os.environ["STRIP_FAULT"], os.environ["GOOD_ODB"], os.environ["BAD_ODB"], os.environ["BASE_ODB"])
    sys.exit(0)

# GOOD DATABASE
good = os.environ["CHECK_ODB"]
base = os.environ["BASE_ODB"]
folder = os.environ.get("STRIP_FAULT_DIR", os.path.join(os.path.dirname(good), "strip_faults"))
os.makedirs(folder, exist_ok=True)
problems = []
for script in sorted({script for script, _ in FAULTS.values()}):
    code, failed, lines = run_check(script, good, base)
    print(f"== good database, {script}: exit {code}")
    print("\n".join(lines))
    if code != 0 or failed or not lines:
        problems.append(f"the good database does not pass {script}")

# ONE FAULT EACH
for fault, (script, items) in FAULTS.items():
    bad = os.path.join(folder, f"{fault}.odb")
    if os.path.exists(bad):
        os.remove(bad)
    planted = subprocess.run([openroad, "-python", "-no_splash", "-exit", os.path.abspath(__file__)],
                             env=dict(os.environ, STRIP_FAULT=fault, GOOD_ODB=good, BAD_ODB=bad, BASE_ODB=base),
                             capture_output=True, text=True)
    if planted.returncode != 0 or not os.path.exists(bad):
        print(planted.stdout + planted.stderr)
        problems.append(f"{fault} was not planted")
        continue
    code, failed, lines = run_check(script, bad, base)
    print(f"== {fault}, {script}: exit {code}")
    print("\n".join(line for line in lines if line.startswith("FAIL")))
    if code == 0 or failed != items:
        problems.append(f"{fault} fails {sorted(failed)}, expected {sorted(items)}")

if problems:
    print("make_strip_faults: FAIL (" + "; ".join(problems) + ")")
    sys.exit(1)
print(f"make_strip_faults: PASS, {len(FAULTS)} faults each caught by its own items")
