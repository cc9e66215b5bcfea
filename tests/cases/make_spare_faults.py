import os
import re
import subprocess
import sys

# Each bad database carries one fault, and check_spares.py must fail on
# exactly the items named here and on no other. The moved fault is checked
# against the good database as its base, as the reduced revision is.
FAULTS = {
    "removed": {"mix"},
    "open_input": {"ties"},
    "into_strip": {"position", "strip"},
    "moved": {"unchanged"},
    "touchable": {"dont_touch"},
    "clock_tied": {"clocks"},
}
here = os.path.dirname(os.path.abspath(__file__))
check_script = os.path.join(here, "..", "..", "scripts", "check_spares.py")
openroad = os.environ.get("OPENROAD_EXE", "openroad")


def plant(fault, good_path, bad_path):
    import odb
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(good_path)
    block = design.getBlock()
    db = block.getDataBase()
    row_height = next(iter(block.getRows())).getSite().getHeight()
    site_width = next(iter(block.getRows())).getSite().getWidth()
    spares = sorted((inst for inst in block.getInsts() if inst.getName().startswith("spare_")),
                    key=lambda inst: inst.getName())
    gates = [inst for inst in spares if re.search(r"_NAND2x1_0$", inst.getName())]
    flops = [inst for inst in spares if inst.getMaster().isSequential()]
    middle = gates[len(gates) // 2]

    # ODB refuses to move a FIRM cell, so the status is lifted for the move.
    def move(inst, step_x, step_y):
        status = inst.getPlacementStatus()
        inst.setPlacementStatus("PLACED")
        x, y = inst.getLocation()
        inst.setLocation(x + step_x, y + step_y)
        inst.setPlacementStatus(status)

    if fault == "removed":
        middle.setDoNotTouch(False)
        odb.dbInst_destroy(middle)

    elif fault == "open_input":
        middle.setDoNotTouch(False)
        middle.findITerm("B").disconnect()
        middle.setDoNotTouch(True)

    elif fault == "into_strip":
        # The highest group rises by whole rows into the strip's blockage, or
        # in the reduced revision above its core.
        top = max(spares, key=lambda inst: inst.getLocation()[1])
        group = [inst for inst in spares if inst.getName().startswith(top.getName().rsplit("_", 2)[0] + "_")]
        strip_low = block.getCoreArea().yMax()
        for blockage in block.getBlockages():
            strip_low = min(strip_low, blockage.getBBox().yMin())
        lowest = min(inst.getLocation()[1] for inst in group)
        rise = -(-(strip_low - lowest) // row_height) * row_height
        for inst in group:
            move(inst, 0, rise)

    elif fault == "moved":
        # One gate moves by a site, well within the legalization distance.
        move(middle, site_width, 0)

    elif fault == "touchable":
        middle.setDoNotTouch(False)

    elif fault == "clock_tied":
        flop = flops[len(flops) // 2]
        low = block.findNet(flop.getName().rsplit("_", 2)[0] + "_low")
        touch = flop.isDoNotTouch()
        flop.setDoNotTouch(False)
        clock = flop.findITerm("CLK")
        clock.disconnect()
        clock.connect(low)
        flop.setDoNotTouch(touch)

    odb.write_db(db, bad_path)


def run_check(odb_path, **settings):
    result = subprocess.run([openroad, "-python", "-no_splash", "-exit", check_script],
                            env=dict(os.environ, CHECK_ODB=odb_path, **settings), capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if re.match(r"(PASS|FAIL)  ", line)]
    failed = {line[6:28].strip() for line in lines if line.startswith("FAIL")}
    return result.returncode, failed, lines


if "SPARE_FAULT" in os.environ:
    plant(os.environ["SPARE_FAULT"], os.environ["GOOD_ODB"], os.environ["BAD_ODB"])
    sys.exit(0)

# GOOD DATABASE
# Checked alone and against itself as its own base.
good = os.environ["CHECK_ODB"]
folder = os.environ.get("SPARE_FAULT_DIR", os.path.join(os.path.dirname(good), "spare_faults"))
os.makedirs(folder, exist_ok=True)
problems = []
for settings in ({}, {"BASE_ODB": good}):
    code, failed, lines = run_check(good, **settings)
    print(f"== good database {good}{' against itself' if settings else ''}: exit {code}")
    print("\n".join(lines))
    if code != 0 or failed or not lines:
        problems.append("the good database does not pass" + (" against itself" if settings else ""))

# ONE FAULT EACH
for fault, items in FAULTS.items():
    bad = os.path.join(folder, f"{fault}.odb")
    if os.path.exists(bad):
        os.remove(bad)
    planted = subprocess.run([openroad, "-python", "-no_splash", "-exit", os.path.abspath(__file__)],
                             env=dict(os.environ, SPARE_FAULT=fault, GOOD_ODB=good, BAD_ODB=bad),
                             capture_output=True, text=True)
    if planted.returncode != 0 or not os.path.exists(bad):
        print(planted.stdout + planted.stderr)
        problems.append(f"{fault} was not planted")
        continue
    settings = {"BASE_ODB": good} if fault == "moved" else {}
    code, failed, lines = run_check(bad, **settings)
    print(f"== {fault}: exit {code}")
    print("\n".join(line for line in lines if line.startswith("FAIL")))
    if code == 0 or failed != items:
        problems.append(f"{fault} fails {sorted(failed)}, expected {sorted(items)}")

if problems:
    print("make_spare_faults: FAIL (" + "; ".join(problems) + ")")
    sys.exit(1)
print(f"make_spare_faults: PASS, {len(FAULTS)} faults each caught by its own items")
