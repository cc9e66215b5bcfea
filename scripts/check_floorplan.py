import os
import re
import sys

from openroad import Design, Tech

failures = []


def check(item, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {item:<22} {detail}")
    if not passed:
        failures.append(item)


def setting(name):
    if name not in os.environ:
        print(f"FAIL  settings               {name} is not set; run through make check")
        sys.exit(1)
    return os.environ[name]


odb_path = os.environ.get("CHECK_ODB", os.path.join(setting("RESULTS_DIR"), "3_place.odb"))
if not os.path.exists(odb_path):
    print(f"FAIL  database               {odb_path} does not exist")
    sys.exit(1)

utilization = float(setting("FP_UTILIZATION")) / 100
growth_low, growth_high = (float(value) / 100 for value in setting("FP_GROWTH_LIMITS").split())
macro_keepout = float(setting("FP_MACRO_KEEPOUT")) / 100
pin_ceiling = float(setting("FP_PIN_CEILING")) / 100
channel = float(setting("FP_CHANNEL"))
halo = float(setting("FP_MACRO_HALO"))
band_pitch = float(setting("FP_BAND_PITCH"))
band_share = float(setting("FP_BAND_SHARE"))
chains = int(setting("SCAN_CHAINS"))
scan_exclude = re.compile(setting("SCAN_EXCLUDE"))
min_layer, max_layer = setting("MIN_ROUTING_LAYER"), setting("MAX_ROUTING_LAYER")
m7_adjustment = float(setting("M7_ADJUSTMENT"))

tech = Tech()
design = Design(tech)
design.readDb(odb_path)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def um(value):
    return value / dbu


core_h = um(core.dy())
core_w = um(core.dx())
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]

# UTILIZATION
# Standard cells without fill and decap, taps and macros over the core. The
# cells that placement added are taken off to give the scan netlist, whose
# growth of 8 to 24% up to routing must be able to reach the routed target.
ADDED = re.compile(r"^(input|output|place|rebuffer|split|wire|clone|max_cap|max_length|load_slew)\w*\d+$")
cell_area = 0.0
added_area = 0.0
fixed_area = 0.0
unplaced = 0
for inst in insts:
    master = inst.getMaster()
    name = master.getName()
    if name.startswith(("FILLER", "DECAP")):
        continue
    if not inst.isPlaced():
        unplaced += 1
    area = um(master.getWidth()) * um(master.getHeight())
    if master.isBlock() or master.getType() == "CORE_WELLTAP" or name.startswith("TAPCELL"):
        fixed_area += area
    elif ADDED.match(inst.getName()):
        added_area += area
    else:
        cell_area += area
core_area = core_w * core_h
placed_utilization = (cell_area + added_area + fixed_area) / core_area
low = (cell_area * (1 + growth_low) + fixed_area) / core_area
high = (cell_area * (1 + growth_high) + fixed_area) / core_area
check("placement", unplaced == 0, f"{unplaced} instances unplaced")
check("utilization", placed_utilization <= utilization and low <= utilization <= high,
      f"{placed_utilization:.1%} placed ({added_area / cell_area:.1%} added to the scan netlist); "
      f"routed {low:.1%} to {high:.1%} after {growth_low:.0%} to {growth_high:.0%} growth, "
      f"target {utilization:.0%}")
aspect = die.dx() / die.dy()
check("outline", 2.1 <= aspect <= 2.3 and die.dx() > die.dy(), f"{um(die.dx()):.2f} x {um(die.dy()):.2f} um, {aspect:.2f}:1")

# MACROS
keepout_y = core.yMax() - macro_keepout * core.dy()
high_macros = [m.getName() for m in macros if m.getBBox().yMax() > keepout_y]
outside = [m.getName() for m in macros
           if not (core.xMin() <= m.getBBox().xMin() and m.getBBox().xMax() <= core.xMax()
                   and core.yMin() <= m.getBBox().yMin() and m.getBBox().yMax() <= core.yMax())]
check("macro count", len(macros) == 21, f"{len(macros)} macros")
check("macro keep-out", not high_macros and not outside,
      f"none above {um(keepout_y):.2f} um and none outside the core" if not (high_macros or outside)
      else "above the keep-out: " + " ".join(high_macros) + " outside: " + " ".join(outside))


def pin_side(inst):
    box = inst.getBBox()
    sides = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        found, x, y = iterm.getAvgXY()
        if not found:
            continue
        distances = {"west": x - box.xMin(), "east": box.xMax() - x,
                     "south": y - box.yMin(), "north": box.yMax() - y}
        sides.add(min(distances, key=distances.get))
    return sides


# The pins of each macro face a channel at least the channel width minus
# the halos deep, free of other macros and inside the core. Lane state
# macros face east, where the lane datapaths lie.
depth = int((channel - 2 * halo) * dbu)
faults = []
for inst in macros:
    sides = pin_side(inst)
    if len(sides) != 1:
        faults.append(f"{inst.getName()} has pins on {sorted(sides)}")
        continue
    side = sides.pop()
    box = inst.getBBox()
    front = {
        "west": (box.xMin() - depth, box.yMin(), box.xMin(), box.yMax()),
        "east": (box.xMax(), box.yMin(), box.xMax() + depth, box.yMax()),
        "south": (box.xMin(), box.yMin() - depth, box.xMax(), box.yMin()),
        "north": (box.xMin(), box.yMax(), box.xMax(), box.yMax() + depth),
    }[side]
    if front[0] < core.xMin() or front[2] > core.xMax() or front[1] < core.yMin() or front[3] > core.yMax():
        faults.append(f"{inst.getName()} faces the core edge ({side})")
    for other in macros:
        other_box = other.getBBox()
        if other is not inst and other_box.xMin() < front[2] and front[0] < other_box.xMax() \
                and other_box.yMin() < front[3] and front[1] < other_box.yMax():
            faults.append(f"{inst.getName()} faces {other.getName()} ({side})")
    if re.search(r"lane", inst.getName()) and side != "east":
        faults.append(f"{inst.getName()} faces {side}, not the lane datapath to the east")
check("macro orientation", not faults, "; ".join(faults) if faults else
      f"every macro faces a free channel of {um(depth):.1f} um, lane macros face east")

# PINS
expected_side = [("leg_", "west"), ("trig_", "east"), ("csr_", "north")]
pin_ceiling_y = core.yMin() + pin_ceiling * core.dy()
faults = []
clock_x = None
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    side = next((s for prefix, s in expected_side if name.startswith(prefix)), "south")
    bpins = list(bterm.getBPins())
    if not bpins:
        faults.append(f"{name} has no pin")
        continue
    box = bpins[0].getBBox()
    at = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
          "north": box.yMax() == die.yMax(), "south": box.yMin() == die.yMin()}[side]
    if not at:
        faults.append(f"{name} is not on the {side} edge")
    if side in ("west", "east") and box.yMax() > pin_ceiling_y:
        faults.append(f"{name} at {um(box.yMax()):.2f} um is above {um(pin_ceiling_y):.2f} um")
    if name == "clk":
        clock_x = (box.xMin() + box.xMax()) / 2
middle = (die.xMin() + die.xMax()) / 2
if clock_x is None or abs(clock_x - middle) > 0.02 * die.dx():
    faults.append("clk is not in the middle of the south edge")
check("pin sides", not faults, "; ".join(faults[:8]) + (f" and {len(faults) - 8} more" if len(faults) > 8 else "")
      if faults else f"leg_ west, trig_ east, csr_ north, others south; west and east below "
                     f"{um(pin_ceiling_y):.2f} um; clk at the middle")

# SCAN CHAINS
# Each chain runs from scan_in[i] through scan flops, buffers and inverters
# to scan_out[i], with every flop on one clock.
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")


def clock_of(iterm):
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
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif PASS_THROUGH.match(master) or master.startswith("CKINV"):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def next_stops(net):
    """Scan inputs and scan outputs reached from a net through buffers."""
    stops, seen, work = [], set(), [net]
    while work:
        net = work.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                stops.append(bterm)
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
                stops.append(inst)
            elif PASS_THROUGH.match(master):
                output = next((i for i in inst.getITerms() if i.isOutputSignal()), None)
                if output is not None:
                    work.append(output.getNet())
    return stops


# Spare flops (flow/spares.tcl) are on no chain, and check_spares.py covers them.
SPARE_PREFIX = "spare_"
scan_flops = {inst.getName() for inst in insts if inst.getMaster().getName().startswith("SDFH")}
plain_flops = [inst.getName() for inst in insts
               if re.match(r"DFFH", inst.getMaster().getName()) and not scan_exclude.search(inst.getName())
               and not inst.getName().startswith(SPARE_PREFIX)]
cleared_flops = [inst.getName() for inst in insts
                 if re.match(r"DFFASR", inst.getMaster().getName()) and not scan_exclude.search(inst.getName())]
on_chain = set()
faults = []
lengths = []
for chain in range(chains):
    start = block.findBTerm(f"scan_in[{chain}]")
    end_name = f"scan_out[{chain}]"
    if start is None or block.findBTerm(end_name) is None:
        faults.append(f"chain {chain} has no scan ports")
        continue
    clocks = set()
    length = 0
    net = start.getNet()
    while True:
        stops = next_stops(net)
        if len(stops) != 1:
            faults.append(f"chain {chain} branches or breaks after {length} flops "
                          f"({len(stops)} next stops)")
            break
        stop = stops[0]
        if not hasattr(stop, "getMaster"):
            if stop.getName() != end_name:
                faults.append(f"chain {chain} ends on {stop.getName()}")
            break
        if stop.getName() in on_chain:
            faults.append(f"chain {chain} meets {stop.getName()} a second time")
            break
        on_chain.add(stop.getName())
        clocks.add(clock_of(stop.findITerm("CLK")))
        length += 1
        net = stop.findITerm("QN").getNet()
    lengths.append(length)
    expected_clock = "clk_csr" if chain == chains - 1 else "clk"
    if clocks != {expected_clock}:
        faults.append(f"chain {chain} is clocked by {sorted(str(c) for c in clocks)}, not {expected_clock}")
missing = scan_flops - on_chain
if missing:
    faults.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
if plain_flops:
    faults.append(f"{len(plain_flops)} functional flops without scan, such as {plain_flops[0]}")
check("scan chains", not faults, "; ".join(faults[:6]) if faults else
      f"{chains} chains of {min(lengths)} to {max(lengths)} flops, {len(on_chain)} flops in all, "
      f"one clock each; off the chains: {len(cleared_flops)} flops with asynchronous clear "
      + " ".join(cleared_flops))

# ROUTING LAYERS
# Signals on M1 to M7, supply on M8 and M9 at the top, and a third of the M7
# tracks kept free in bands at the M9 strap pitch.
layers = {layer.getName(): layer for layer in tech.getDB().getTech().getLayers()}
order = [name for name, layer in layers.items() if layer.getType() == "ROUTING"]
faults = []
if max_layer != "M7" or order.index(min_layer) > order.index(max_layer):
    faults.append(f"signal layers {min_layer} to {max_layer}")
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layer = box.getTechLayer().getName()
            supply = bterm.getSigType() in ("POWER", "GROUND")
            if supply and layer not in ("M8", "M9"):
                faults.append(f"supply pin {bterm.getName()} on {layer}")
            if not supply and order.index(layer) > order.index("M7"):
                faults.append(f"signal pin {bterm.getName()} on {layer}")
supply_layers = set()
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                continue
            supply_layers.add(box.getTechLayer().getName())
if not {"M8", "M9"} <= supply_layers:
    faults.append(f"supply grid on {sorted(supply_layers)}, without M8 and M9")

bands = sorted((o.getBBox().xMin(), o.getBBox().xMax(), o.getBBox().yMin(), o.getBBox().yMax())
               for o in block.getObstructions() if o.getBBox().getTechLayer().getName() == "M7")
pitch = int(round(band_pitch * dbu))
if len(bands) < 2:
    faults.append(f"{len(bands)} M7 bands")
else:
    full = [b for b in bands if b[2] <= die.yMin() and b[3] >= die.yMax()]
    if len(full) != len(bands):
        faults.append(f"{len(bands) - len(full)} M7 bands short of the die height")
    starts = [b[1] - int(round(band_share * band_pitch * dbu)) if b[0] <= die.xMin() else b[0] for b in bands]
    steps = {starts[i + 1] - starts[i] for i in range(len(starts) - 1)}
    if not steps <= {pitch - 1, pitch, pitch + 1}:
        faults.append(f"M7 band pitches {sorted(um(s) for s in steps)} um, not {band_pitch} um")
    if starts[0] - die.xMin() >= pitch or die.xMax() - starts[-1] >= pitch:
        faults.append("M7 bands do not reach both die edges")
    narrow = [b for b in bands if die.xMin() < b[0] and b[1] < die.xMax()
              and b[1] - b[0] < band_share * band_pitch * dbu - 32]
    if narrow:
        faults.append(f"{len(narrow)} M7 bands narrower than {band_share:.1%} of the pitch")
    covered = sum(min(b[1], die.xMax()) - max(b[0], die.xMin()) for b in bands)
    share = covered / die.dx()
    if share < band_share - 0.02:
        faults.append(f"M7 bands cover {share:.1%} of the width, under {band_share:.1%}")
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                via = box.getBlockVia() or box.getTechVia() if box.isVia() else None
                if via is not None:
                    on_m7 = "M7" in (via.getBottomLayer().getName(), via.getTopLayer().getName())
                else:
                    on_m7 = box.getTechLayer().getName() == "M7"
                if on_m7 and any(box.xMin() < b[1] and b[0] < box.xMax() for b in bands):
                    faults.append(f"{net.getName()} has an M7 shape in a band at {um(box.xMin()):.2f} um")
                    break
# The global router counts the bands as obstructions, which take a third of
# its M7 capacity, so M7 keeps the derating of the other layers.
if m7_adjustment + 1e-3 < 0.25:
    faults.append(f"global route M7 adjustment {m7_adjustment} under the other layers' 0.25")
check("routing layers", not faults, "; ".join(faults[:6]) if faults else
      f"signals {min_layer} to {max_layer}, supply up to M9 on {sorted(supply_layers)}, "
      f"{len(bands)} M7 bands at {band_pitch} um covering {share:.1%}, no supply shape on M7 in them")

if failures:
    print(f"check_floorplan: FAIL ({', '.join(failures)})")
    sys.exit(1)
print("check_floorplan: PASS")
