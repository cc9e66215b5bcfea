import csv
import os
import re
import shutil
import subprocess
import sys

# Each bad copy of the views carries one fault, and check_views.py must fail
# on exactly the item named here and on no other. A last database with a
# wire in a band must stop abstract.py.
FAULTS = {
    "band_covered": "M7 bands",
    "band_flush": "M7 bands",
    "lef_pin_missing": "ports",
    "liberty_pin_missing": "ports",
    "pin_plan_missing": "ports",
    "bump_off_strap": "supply",
    "mixed_corner": "corners",
    "sdc_source": "sdc commands",
    # An SDC that reads a file or calls a procedure stops the session that
    # times the reference pins, so that check fails too.
    "sdc_read_sdc": ("sdc commands", "reference arrival"),
    "sdc_package": ("sdc commands", "reference arrival"),
    "sdc_procedure": ("sdc commands", "reference arrival"),
    # A pin that the netlist does not hold has no arrival either.
    "reference_pin_unknown": ("reference pins", "reference arrival"),
    "reference_stale": "reference pins",
    "reference_pin_far": "reference arrival",
}
ITEMS = ("files", "M7 bands", "ports", "supply", "corners", "sdc commands", "reference pins",
         "reference arrival", "settings", "LEF")
here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(here, "..", "..", "flow", "views"))
import arrivals  # noqa: E402
check_script = os.path.join(here, "..", "..", "scripts", "check_views.py")
abstract_script = os.path.join(here, "..", "..", "flow", "views", "abstract.py")
openroad = os.environ.get("OPENROAD_EXE", "openroad")
good_prefix = os.environ["VIEWS_PREFIX"]
name = os.path.basename(good_prefix)
folder = os.environ.get("VIEW_FAULT_DIR", os.path.join(os.path.dirname(good_prefix), "work", "faults"))
SUFFIXES = [".gds", ".lef", ".v", "_pins.csv", "_bumps.csv", "_func.sdc", "_shift.sdc"] \
    + [f"_{corner}.lib" for corner in ("SS", "TT", "FF")] + [f"_{corner}.spef" for corner in ("SS", "TT", "FF")]
LARGE = (".gds", ".v", ".spef")


def read(path):
    with open(path) as source:
        return source.read()


def write(path, text):
    os.remove(path)
    with open(path, "w") as out:
        out.write(text)


def without_group(text, opening):
    start = text.index(opening)
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text[:text.rfind("\n", 0, start) + 1] + text[text.index("\n", position) + 1:]
    raise ValueError(f"{opening} is not closed")


def m7_obstruction(text, change):
    obs = text.index("  OBS")
    start = text.index("LAYER M7 ;", obs)
    end = text.index("LAYER M8 ;", start)
    size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
    width, height = float(size.group(1)), float(size.group(2))
    rects = [[float(value) for value in match] for match in
             re.findall(r"RECT (\S+) (\S+) (\S+) (\S+) ;", text[start:end])]
    lines = "".join(f"      RECT {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;\n"
                    for x1, y1, x2, y2 in change(rects, width, height))
    return text[:start] + "LAYER M7 ;\n" + lines + "    " + text[end:]


def plant(fault, prefix):
    if fault == "band_covered":
        # The whole layer obstructed, as write_abstract_lef -bloat_occupied_layers gives it.
        path = prefix + ".lef"
        write(path, m7_obstruction(read(path), lambda rects, width, height: [(0.0, 0.0, width, height)]))

    elif fault == "band_flush":
        # The obstruction ends at the band edges, one track short of the spacing.
        path = prefix + ".lef"

        def flush(rects, width, height):
            return [(x1 - 0.064 if x1 > 0 else x1, y1, x2 + 0.064 if x2 < width else x2, y2)
                    for x1, y1, x2, y2 in rects]
        write(path, m7_obstruction(read(path), flush))

    elif fault == "lef_pin_missing":
        path = prefix + ".lef"
        text = read(path)
        start = text.index("  PIN leg_valid\n")
        end = text.index("  END leg_valid\n") + len("  END leg_valid\n")
        write(path, text[:start] + text[end:])

    elif fault == "liberty_pin_missing":
        path = prefix + "_TT.lib"
        write(path, without_group(read(path), 'pin("trig_ready")'))

    elif fault == "pin_plan_missing":
        path = prefix + "_pins.csv"
        with open(path) as source:
            rows = list(csv.DictReader(source))
        fields = list(rows[0])
        os.remove(path)
        with open(path, "w", newline="") as out:
            writer = csv.DictWriter(out, fieldnames=fields)
            writer.writeheader()
            writer.writerows(row for row in rows if row["name"] != "csr_ack")

    elif fault == "bump_off_strap":
        path = prefix + "_bumps.csv"
        with open(path) as source:
            rows = list(csv.DictReader(source))
        rows[0]["x_um"] = f"{float(rows[0]['x_um']) + 2.0:.3f}"
        os.remove(path)
        with open(path, "w", newline="") as out:
            writer = csv.DictWriter(out, fieldnames=list(rows[0]))
            writer.writeheader()
            writer.writerows(rows)

    elif fault == "mixed_corner":
        # The slow corner's model under the fast corner's name and conditions,
        # as a session with both corners loaded would write it.
        slow = read(prefix + "_SS.lib")
        fast = read(prefix + "_FF.lib")
        for field in ("nom_voltage", "nom_temperature"):
            value = re.search(rf"{field}\s*:\s*(\S+);", fast).group(1)
            slow = re.sub(rf"({field}\s*:\s*)\S+;", rf"\g<1>{value};", slow)
        write(prefix + "_FF.lib", slow.replace(f"library ({name}_SS)", f"library ({name}_FF)"))

    elif fault == "sdc_source":
        after_header(prefix + "_func.sdc", "source /opt/signoff/sdc.tcl")

    elif fault == "sdc_read_sdc":
        after_header(prefix + "_shift.sdc", "read_sdc constraints/sbt_engine.sdc")

    elif fault == "sdc_package":
        after_header(prefix + "_func.sdc", "package require clock_arrival")

    elif fault == "sdc_procedure":
        after_header(prefix + "_shift.sdc", "set core_mean [mean_clock_arrival clk]")

    elif fault == "reference_pin_unknown":
        # A register that the netlist does not hold, as an earlier run's
        # views would name it.
        path = prefix + "_func.sdc"
        text = read(path)
        pin = re.search(r"-reference_pin \[get_pins \{([^{}]+)/CLK\}\]", text).group(1)
        write(path, text.replace(f"{{{pin}/CLK}}", f"{{{pin}_stale/CLK}}"))

    elif fault == "reference_pin_far":
        # A register of the same clock that lies farthest from the mean at
        # its worst corner, in place of the functional SDC's pin for clk.
        path = prefix + "_func.sdc"
        text = read(path)
        pin = re.search(r"-clock clk -reference_pin \[get_pins \{([^{}]+)\}\]", text).group(1)
        readings = arrivals.register_arrivals(
            os.environ["VIEWS_ODB"], {corner: good_prefix + f"_{corner}.spef" for corner in ("SS", "TT", "FF")},
            good_prefix + "_func.sdc", ("SS", "TT", "FF"))
        table = arrivals.deviations(readings, "clk")
        far = max(table, key=lambda name: max(abs(value) for value in table[name].values()))
        print(f"reference_pin_far: {pin} replaced by {far}, "
              f"{max(abs(value) for value in table[far].values()):.1f} ps from the mean")
        write(path, text.replace(f"-clock clk -reference_pin [get_pins {{{pin}}}]",
                                 f"-clock clk -reference_pin [get_pins {{{far}}}]"))

    elif fault == "reference_stale":
        path = prefix + "_shift.sdc"
        text = read(path)
        digest = re.search(r"\(sha256 ([0-9a-f]{64})\)", text).group(1)
        other = ("1" if digest[0] != "1" else "2") + digest[1:]
        write(path, text.replace(digest, other))


def after_header(path, line):
    lines = read(path).splitlines(keepends=True)
    start = next(index for index, text in enumerate(lines) if not text.startswith("#"))
    write(path, "".join(lines[:start]) + line + "\n" + "".join(lines[start:]))


def run_check(prefix):
    result = subprocess.run([openroad, "-python", "-no_splash", "-exit", check_script],
                            env=dict(os.environ, VIEWS_PREFIX=prefix), capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if re.match(r"(PASS|FAIL)  ", line)]
    # An item's name fills 16 columns and may run past them ("reference
    # arrival"), so it is told by the longest of the checker's own names
    # that begins the line.
    failed = set()
    for line in lines:
        if line.startswith("FAIL"):
            text = line[6:]
            names = [item for item in ITEMS if text.startswith(item + " ")]
            failed.add(max(names, key=len) if names else text[:16].strip())
    return result.returncode, failed, lines


# GOOD VIEWS
problems = []
code, failed, lines = run_check(good_prefix)
print(f"== good views {good_prefix}: exit {code}")
print("\n".join(lines))
if code != 0 or failed:
    problems.append("the good views do not pass")

# ONE FAULT EACH
for fault, item in FAULTS.items():
    fault_dir = os.path.join(folder, fault)
    shutil.rmtree(fault_dir, ignore_errors=True)
    os.makedirs(fault_dir)
    prefix = os.path.join(fault_dir, name)
    for suffix in SUFFIXES:
        if suffix.endswith(LARGE):
            os.symlink(os.path.abspath(good_prefix + suffix), prefix + suffix)
        else:
            shutil.copy(good_prefix + suffix, prefix + suffix)
    try:
        plant(fault, prefix)
    except (ValueError, KeyError, AttributeError, IndexError, RuntimeError) as error:
        problems.append(f"{fault} was not planted: {error}")
        continue
    code, failed, lines = run_check(prefix)
    print(f"== {fault}: exit {code}")
    print("\n".join(line for line in lines if line.startswith("FAIL")))
    expected = set(item) if isinstance(item, tuple) else {item}
    if code == 0 or failed != expected:
        problems.append(f"{fault} fails {sorted(failed)}, expected only {sorted(expected)}")

# HIDDEN METAL
# A wire of the block in a band must stop abstract.py, since the band's
# opening would hide it from the top.
import odb  # noqa: E402
from openroad import Design, Tech  # noqa: E402

bad_odb = os.path.join(folder, "wire_in_band.odb")
tech = Tech()
design = Design(tech)
design.readDb(os.environ["VIEWS_ODB"])
block = design.getBlock()
m7 = block.getDataBase().getTech().findLayer("M7")
low, high = sorted((o.getBBox().xMin(), o.getBBox().xMax()) for o in block.getObstructions()
                   if o.getBBox().getTechLayer() == m7)[0]
die = block.getDieArea()
encoder = odb.dbWireEncoder()
encoder.begin(odb.dbWire_create(odb.dbNet_create(block, "view_fault_net")))
encoder.newPath(m7, "ROUTED")
encoder.addPoint((low + high) // 2 // m7.getPitch() * m7.getPitch() + 16, die.yMin() + die.dy() // 2)
encoder.addPoint((low + high) // 2 // m7.getPitch() * m7.getPitch() + 16, die.yMin() + die.dy() // 2 + 4000)
encoder.end()
odb.write_db(block.getDataBase(), bad_odb)
result = subprocess.run([openroad, "-python", "-no_splash", "-exit", abstract_script], capture_output=True, text=True,
                        env=dict(os.environ, VIEWS_ODB=bad_odb, VIEWS_LEF=os.path.join(folder, "wire_in_band.lef")))
hidden = "would be hidden" in result.stderr and "view_fault_net" in result.stderr
print(f"== wire_in_band: abstract.py exit {result.returncode}")
print("\n".join(line for line in result.stderr.splitlines() if "abstract.py" in line))
if result.returncode == 0 or not hidden:
    problems.append("abstract.py did not stop on a wire in a band")
os.remove(bad_odb)

if problems:
    print("make_view_faults: FAIL (" + "; ".join(problems) + ")")
    sys.exit(1)
print(f"make_view_faults: PASS, {len(FAULTS)} faults each caught by its own items, and abstract.py stopped "
      "on a wire in a band")
