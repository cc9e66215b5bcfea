import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from strip_cut import reduced_outline  # noqa: E402


def fail(message):
    print(f"[ERROR strip_outline.py] {message}", file=sys.stderr)
    sys.exit(1)


base_odb = os.environ["STRIP_BASE_ODB"]
out_odb = os.path.join(os.environ["RESULTS_DIR"], "1_outline.odb")
strip_share = float(os.environ["FP_STRIP"]) / 100

tech = Tech()
design = Design(tech)
design.readDb(base_odb)
block = design.getBlock()
db_tech = block.getDataBase().getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def um(value):
    return value / dbu


# NEW OUTLINE
rows = list(block.getRows())
die_top, core_top, die_limit = reduced_outline(block, strip_share)
drop = die.yMax() - die_top
block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die_top))
block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), core_top))
print(f"strip_outline: die {um(die.dx()):.3f} x {um(die_top - die.yMin()):.3f} um "
      f"(limit {um(die_limit - die.yMin()):.3f}), core top {um(core.yMax()):.3f} -> {um(core_top):.3f} um, "
      f"north edge down {um(drop):.3f} um")

# ROWS
removed_rows = 0
for row in rows:
    if row.getBBox().yMax() > core_top:
        odb.dbRow_destroy(row)
        removed_rows += 1

# TAPS AND FILL IN THE CEDED ROWS
# Standard cells there stay where they are, for the detailed placer to move
# into the remaining rows.
removed = {"tap": 0, "fill": 0}
for inst in list(block.getInsts()):
    master = inst.getMaster()
    if master.isBlock() or inst.getBBox().yMax() <= core_top:
        continue
    if master.getType() == "CORE_WELLTAP":
        removed["tap"] += 1
    elif master.isFiller():
        removed["fill"] += 1
    else:
        continue
    odb.dbInst_destroy(inst)
print(f"strip_outline: {removed_rows} row segments, {removed['tap']} taps and {removed['fill']} fill cells removed")

# TRACKS
# Each horizontal pattern keeps its origin and step and loses the tracks
# above the new die top.
for grid in list(block.getTrackGrids()):
    layer = grid.getTechLayer()
    patterns_x = [grid.getGridPatternX(i) for i in range(grid.getNumGridPatternsX())]
    patterns_y = [grid.getGridPatternY(i) for i in range(grid.getNumGridPatternsY())]
    odb.dbTrackGrid_destroy(grid)
    grid = odb.dbTrackGrid_create(block, layer)
    for origin, count, step in patterns_x:
        grid.addGridPatternX(origin, count, step)
    for origin, count, step in patterns_y:
        grid.addGridPatternY(origin, min(count, (die_top - origin) // step + 1), step)

# SUPPLY GRID
# Shapes of the ceded rows go: followpins above the new top rail, the M6 and
# M8 straps and every via stack above it. A vertical strap that pdngen ended
# on its last via now ends on its last remaining one, and the others (M9 and
# its pins) end at the outer edge of the new top rail, as pdngen ends them at
# the core edge.
rail_edge = None
for net_name in ("VDD", "VSS"):
    for swire in block.findNet(net_name).getSWires():
        for box in swire.getWires():
            if (not box.isVia() and box.getWireShapeType() == "FOLLOWPIN"
                    and box.yMin() <= core_top <= box.yMax()):
                rail_edge = box.yMax()
if rail_edge is None:
    fail(f"no followpin on the new core edge at {um(core_top):.3f} um")


def via_layers(via):
    return {via.getBottomLayer().getName(), via.getTopLayer().getName()}


def last_via_top(vias, layer, x_low, x_high, y_high):
    tops = [top for name_set, x, top in vias
            if layer in name_set and x_low <= x <= x_high and top <= y_high]
    return max(tops) if tops else None


grid_counts = {"removed": 0, "cut": 0, "kept": 0}
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    vias = {"old": [], "kept": []}
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                x, y = box.getViaXY()
                entry = (via_layers(box.getTechVia() or box.getBlockVia()), x, box.yMax())
                vias["old"].append(entry)
                if y <= core_top:
                    vias["kept"].append(entry)
    for swire in list(net.getSWires()):
        shapes = []
        for box in swire.getWires():
            if box.isVia():
                x, y = box.getViaXY()
                if y > core_top:
                    grid_counts["removed"] += 1
                    continue
                shapes.append(("via", box.getTechVia() or box.getBlockVia(), x, y, box.getWireShapeType()))
                continue
            if box.yMin() > core_top:
                grid_counts["removed"] += 1
                continue
            top = box.yMax()
            if box.getWireShapeType() == "STRIPE" and top > rail_edge:
                layer = box.getTechLayer().getName()
                old_end = last_via_top(vias["old"], layer, box.xMin(), box.xMax(), top)
                new_end = last_via_top(vias["kept"], layer, box.xMin(), box.xMax(), top)
                top = new_end if old_end == box.yMax() and new_end is not None else rail_edge
                grid_counts["cut"] += 1
            shapes.append(("wire", box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), top),
                           box.getWireShapeType(), box.getDirection()))
        wire_type = swire.getWireType()
        odb.dbSWire_destroy(swire)
        swire = odb.dbSWire_create(net, wire_type)
        for shape in shapes:
            if shape[0] == "via":
                _, via, x, y, shape_type = shape
                odb.dbSBox_create(swire, via, x, y, shape_type)
            else:
                _, layer, (x1, y1, x2, y2), shape_type, direction = shape
                odb.dbSBox_create(swire, layer, x1, y1, x2, y2, shape_type, direction)
            grid_counts["kept"] += 1
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in list(bpin.getBoxes()):
                if box.yMax() <= rail_edge:
                    continue
                layer, x1, y1, x2 = box.getTechLayer(), box.xMin(), box.yMin(), box.xMax()
                odb.dbBox_destroy(box)
                if y1 < rail_edge:
                    odb.dbBox_create(bpin, layer, x1, y1, x2, rail_edge)
print(f"strip_outline: supply shapes {grid_counts['kept']} kept ({grid_counts['cut']} straps cut), "
      f"{grid_counts['removed']} removed")

# M7 BANDS AND BLOCKAGES
# Routing obstructions follow the die top, and the placement blockage that
# kept the strip light lies wholly outside the new core.
obstructions = 0
for obstruction in list(block.getObstructions()):
    box = obstruction.getBBox()
    if box.yMax() <= die_top:
        continue
    layer, x1, y1, x2 = box.getTechLayer(), box.xMin(), box.yMin(), box.xMax()
    odb.dbObstruction_destroy(obstruction)
    if y1 < die_top:
        odb.dbObstruction_create(block, layer, x1, y1, x2, die_top)
    obstructions += 1
blockages = 0
for blockage in list(block.getBlockages()):
    box = blockage.getBBox()
    if box.yMin() >= core_top:
        odb.dbBlockage_destroy(blockage)
        blockages += 1
    elif box.yMax() > core_top:
        fail(f"placement blockage from {um(box.yMin()):.3f} to {um(box.yMax()):.3f} um crosses the new core edge")
print(f"strip_outline: {obstructions} routing obstructions cut to the die top, {blockages} placement blockages removed")

# NORTH PINS
# Each north pin keeps its layer, width and x and moves down with the edge.
# The pin is made anew, because the old one keeps the access points of its
# old place, and the global router takes the pin to be there.
moved_pins = 0
moved_boxes = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in list(bterm.getBPins()):
        boxes = list(bpin.getBoxes())
        if any(box.yMax() == die.yMax() for box in boxes):
            status = bpin.getPlacementStatus()
            shapes = [(box.getTechLayer(), box.xMin(), box.yMin() - drop, box.xMax(), box.yMax() - drop)
                      for box in boxes]
            odb.dbBPin_destroy(bpin)
            bpin = odb.dbBPin_create(bterm)
            for layer, x1, y1, x2, y2 in shapes:
                odb.dbBox_create(bpin, layer, x1, y1, x2, y2)
                moved_boxes.append((bterm.getNet().getName(), layer, (x1, y1, x2, y2)))
            bpin.setPlacementStatus(status)
            moved_pins += 1
        elif any(box.yMax() > die_top for box in boxes):
            fail(f"pin {bterm.getName()} lies in the ceded strip")

# PIN OPENINGS
# The abstract opens each signal pin and a track pitch around it on the pin's
# layer, and no wire of another net may lie there (Integration notes,
# Views). Base wires that the move brought next to a pin could, so every
# other net with a shape on that layer in an opening or within a pitch below
# it loses its wires, and an obstruction on each neighbouring track, from a
# pitch below the pin's inner end to the die top, keeps this and every later
# route of the revision off them. The pin's own track stays open, so that
# its net reaches the pin.
keep_out = []
near = []
for net_name, layer, (x1, y1, x2, y2) in moved_boxes:
    pitch = layer.getPitch()
    if layer.getDirection() != "VERTICAL" or pitch <= 0:
        fail(f"north pin of {net_name} on {layer.getName()}, not on a vertical layer with a pitch")
    space = pitch - (x2 - x1)
    if space <= 0:
        fail(f"north pin of {net_name} is {x2 - x1} wide, not narrower than the {layer.getName()} pitch {pitch}")
    for low, high in ((x1 - pitch, x1 - space), (x2 + space, x2 + pitch)):
        keep_out.append((layer, low, y1 - pitch, high, die_top))
    near.append((net_name, layer.getName(), (x1 - pitch, y1 - 2 * pitch, x2 + pitch, die_top)))
for layer, x1, y1, x2, y2 in keep_out:
    for net_name, pin_layer, box in moved_boxes:
        if pin_layer.getName() == layer.getName() and x1 < box[2] and x2 > box[0] and y1 < box[3] and y2 > box[1]:
            fail(f"the obstruction beside a pin at x {um(x1):.3f} um covers the pin of {net_name}")
    odb.dbObstruction_create(block, layer, x1, y1, x2, y2)


def shape_boxes(shape):
    if not shape.isVia():
        return [(shape.getTechLayer().getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))]
    x, y = shape.getViaXY()
    via = shape.getTechVia() or shape.getVia()
    return [(box.getTechLayer().getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
            for box in via.getBoxes() if box.getTechLayer() is not None]


# WIRES IN THE CEDED STRIP
# Nets of the moved pins and nets with any wire beyond the new die top lose
# their wires, and the ECO routes them again, as do nets with a shape near a
# moved pin's opening.
unrouted = set()
near_pins = set()
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    if any(box.yMax() == die_top for bterm in net.getBTerms()
           for bpin in bterm.getBPins() for box in bpin.getBoxes()):
        unrouted.add(net.getName())
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    beyond = False
    while not beyond and paths.getNextPath(path):
        path_shape = odb.dbWirePathShape()
        while paths.getNextShape(path_shape):
            if path_shape.shape.yMax() > die_top:
                beyond = True
                break
            for layer_name, box in shape_boxes(path_shape.shape):
                for owner, near_layer, area in near:
                    if (layer_name == near_layer and owner != net.getName() and box[0] < area[2]
                            and box[2] > area[0] and box[1] < area[3] and box[3] > area[1]):
                        beyond = True
                        near_pins.add(net.getName())
            if beyond:
                break
    if beyond:
        unrouted.add(net.getName())
for name in sorted(unrouted):
    odb.dbWire_destroy(block.findNet(name).getWire())
print(f"strip_outline: {moved_pins} north pins moved down, {len(unrouted)} nets unrouted "
      f"({len(near_pins)} for a shape near a pin opening), {len(keep_out)} obstructions beside the pins")

odb.write_db(block.getDataBase(), out_odb)
