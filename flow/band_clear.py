import os
import sys

import odb
from openroad import Design, Tech


def fail(message):
    print(f"[ERROR band_clear.py] {message}", file=sys.stderr)
    sys.exit(1)


results = os.environ["RESULTS_DIR"]
tech = Tech()
design = Design(tech)
design.readDb(os.path.join(results, "5_5_eco_vt.odb"))
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
m7 = block.getDataBase().getTech().findLayer("M7")


def um(value):
    return value / dbu


# BAND MARGINS
# The top routes its bus on every track of a band, so its outer wires need
# the wide-metal spacing (72 nm) from the block's M7. pdngen keeps its
# stacks out of the band obstructions only, and a macro grid's M5 strap can
# stand a few tens of nanometres beside one. Each band is widened here by a
# track pitch on both sides, as the abstract opens it.
bands = sorted((o.getBBox().xMin(), o.getBBox().xMax()) for o in block.getObstructions()
               if o.getBBox().getTechLayer() is not None and o.getBBox().getTechLayer().getName() == "M7")
if not bands:
    fail("the database has no M7 band obstructions")
margins = [(low - m7.getPitch(), high + m7.getPitch()) for low, high in bands]


def in_margin(box):
    return any(box.xMin() < high and box.xMax() > low for low, high in margins)


def via_layers(box):
    via = box.getTechVia() or box.getBlockVia()
    return {via.getBottomLayer().getName(), via.getTopLayer().getName()}


# STACKS IN THE MARGINS
# A stack whose M7 cut or landing lies in a margin goes whole, with its V5
# array and M6 landing, since a stack without its upper cuts joins nothing.
# The M5 strap below stays on its macro's M4 rails.
removed = {"VDD": 0, "VSS": 0}
kept_m7 = 0
check_only = os.environ.get("BAND_CLEAR_CHECK_ONLY") == "1"
for net_name in removed:
    net = block.findNet(net_name)
    if net is None:
        fail(f"no net {net_name}")
    if check_only:
        continue
    for swire in list(net.getSWires()):
        boxes = list(swire.getWires())
        footprints = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in boxes
                      if box.isVia() and "M7" in via_layers(box) and in_margin(box)]
        if not footprints:
            continue

        def in_stack(box):
            if box.isVia():
                layers = via_layers(box)
                if "M7" not in layers and layers != {"M5", "M6"}:
                    return False
            elif box.getTechLayer().getName() != "M6":
                return False
            return any(box.xMin() < x2 and box.xMax() > x1 and box.yMin() < y2 and box.yMax() > y1
                       for x1, y1, x2, y2 in footprints)

        shapes = []
        for box in boxes:
            if in_stack(box):
                removed[net_name] += 1
                continue
            if box.isVia():
                x, y = box.getViaXY()
                shapes.append(("via", box.getTechVia() or box.getBlockVia(), x, y, box.getWireShapeType()))
            else:
                shapes.append(("wire", box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()),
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

# CHECK
# No supply shape on M7 may stay in a margin.
for net_name in removed:
    for swire in block.findNet(net_name).getSWires():
        for box in swire.getWires():
            on_m7 = "M7" in via_layers(box) if box.isVia() else box.getTechLayer().getName() == "M7"
            if on_m7 and in_margin(box):
                kept_m7 += 1
                print(f"band_clear: {net_name} M7 shape at ({um(box.xMin()):.3f}, {um(box.yMin()):.3f}) "
                      f"left in a band margin")
if kept_m7:
    fail(f"{kept_m7} supply shapes on M7 left in the band margins")

if check_only:
    sys.exit(0)

print(f"band clear bands {len(bands)} margin {um(m7.getPitch()):.3f} um")
print(f"band clear shapes removed VDD {removed['VDD']} VSS {removed['VSS']}")
odb.write_db(block.getDataBase(), os.path.join(results, "5_6_band_clear.odb"))
