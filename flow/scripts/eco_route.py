# Routing of an ECO's touched nets in Metal2 to Metal4 alone, for ECO 1
# and ECO 2
# Run by openroad -python. Environment: ECO_NAME (eco1 or eco2, which names
# the messages and the violation report), ECO_START (the routed database
# that the ECO starts from), ECO_PATCHED (the ECO script's database, with
# the touched nets' wiring removed), ECO_TOUCHED (their names), ECO_ROUTED
# (the scratch database written here), ECO_REPORT_DIR, ECO_THREADS, and
# ECO_HOLD_UPPER (1 where the ECO is made in metal below Metal5 alone, as
# ECO 2 is: a touched net with wiring on Metal5 or above in the start
# database then stops the stage).
#
# The detailed router moves other nets' wiring when a new connection needs
# room, so it never sees them as nets here. In this scratch copy every other
# net's wiring near the change becomes an obstruction and the nets
# themselves are removed, and obstructions on Metal2 to Metal4 close
# everything outside a window around the touched pins. eco_splice.py then
# copies only the touched nets' new wiring into the patched database. Held
# nets made special in place would need no copy, but they crash the
# detailed router when it writes pin access back (DRT updateDbAccessPoints).

import os
import sys

import odb
import openroad

HELD_LAYERS = {"Metal5", "TopMetal1"}
HELD_CUTS = {"Via4", "TopVia1"}
ROUTE_LAYERS = ["Metal2", "Metal3", "Metal4"]
MARGIN_UM = 60
RECT_OPCODE = 14


NAME = os.environ["ECO_NAME"]


def fail(message):
    print("%s_route: error: %s" % (NAME, message))
    sys.exit(1)


def wire_shapes(wire):
    """Shapes of a routed net, each as (layer name, via name or None, box)."""
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                # The via's own boxes, moved to where the shape's box says
                via = shape.getTechVia() or shape.getVia()
                boxes = via.getBoxes()
                x = shape.xMin() - min(box.xMin() for box in boxes)
                y = shape.yMin() - min(box.yMin() for box in boxes)
                for box in boxes:
                    found.append((box.getTechLayer().getName(), via.getName(),
                                  odb.Rect(box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)))
            else:
                found.append((shape.getTechLayer().getName(), None, shape.getBox()))
    found += wire_patches(wire)
    return found


def wire_patches(wire):
    """The router's patch rectangles, which the path iterator leaves out.
    Each is an offset from the path's last point on the path's layer."""
    found = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer = decoder.getLayer()
        elif opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            layer = via.getTopLayer() if layer == via.getBottomLayer() else via.getBottomLayer()
        elif opcode == odb.dbWireDecoder.RECT:
            index = decoder.getJunctionId()
            if wire.getOpcode(index) & 0x1F != RECT_OPCODE:
                index -= 3
            if wire.getOpcode(index) & 0x1F != RECT_OPCODE or point is None:
                fail("no patch rectangle at wire entry %d of %s" % (decoder.getJunctionId(), wire.getNet().getName()))
            x1, y1, x2, y2 = [wire.getData(index + offset) for offset in range(4)]
            found.append((layer.getName(), None, odb.Rect(point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2)))
        opcode = decoder.next()
    return found


with open(os.environ["ECO_TOUCHED"]) as stream:
    touched = {line.strip() for line in stream if line.strip()}
if not touched:
    fail("no touched nets listed")

# In a metal-only change, touched nets may not have had wiring on the held
# layers
start = odb.dbDatabase.create()
odb.read_db(start, os.environ["ECO_START"])
start_block = start.getChip().getBlock()
for name in sorted(touched) if os.environ["ECO_HOLD_UPPER"] == "1" else []:
    net = start_block.findNet(name)
    if net is None or net.getWire() is None:
        continue
    layers = {layer for layer, via, box in wire_shapes(net.getWire())}
    if layers & (HELD_LAYERS | HELD_CUTS):
        fail("touched net %s has wiring on %s in the start database" % (name, " ".join(sorted(layers & (HELD_LAYERS | HELD_CUTS)))))

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(os.environ["ECO_PATCHED"])
openroad.set_thread_count(int(os.environ["ECO_THREADS"]))
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
technology = block.getTech()

# Window around the touched nets' pins
xs = []
ys = []
for name in touched:
    net = block.findNet(name)
    if net is None:
        fail("touched net %s is not in the patched database" % name)
    for iterm in net.getITerms():
        box = iterm.getBBox()
        xs += [box.xMin(), box.xMax()]
        ys += [box.yMin(), box.yMax()]
margin = MARGIN_UM * dbu
die = block.getDieArea()
window = (max(min(xs) - margin, die.xMin()), max(min(ys) - margin, die.yMin()),
          min(max(xs) + margin, die.xMax()), min(max(ys) + margin, die.yMax()))
print(NAME + "_route: window (%.1f %.1f) to (%.1f %.1f) um" % tuple(value / dbu for value in window))


def in_window(box):
    return box.xMax() >= window[0] and box.xMin() <= window[2] and box.yMax() >= window[1] and box.yMin() <= window[3]


# Other nets' wiring in the window becomes obstructions, and the nets go
obstructions = 0
removed = 0
for net in list(block.getNets()):
    if net.getName() in touched or net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is not None:
        for layer, via, box in wire_shapes(wire):
            if in_window(box):
                odb.dbObstruction_create(block, technology.findLayer(layer), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                obstructions += 1
    # Spares and their tie nets are dont_touch, which only this copy lifts
    net.setDoNotTouch(False)
    for iterm in net.getITerms():
        iterm.getInst().setDoNotTouch(False)
    odb.dbNet_destroy(net)
    removed += 1

# Metal2 to Metal4 closed outside the window
x0, y0, x1, y1 = window
outside = [(die.xMin(), die.yMin(), die.xMax(), y0), (die.xMin(), y1, die.xMax(), die.yMax()),
           (die.xMin(), y0, x0, y1), (x1, y0, die.xMax(), y1)]
for layer in ROUTE_LAYERS:
    for box in outside:
        if box[2] > box[0] and box[3] > box[1]:
            odb.dbObstruction_create(block, technology.findLayer(layer), *box)
print(NAME + "_route: %d obstructions from other nets' wiring, %d other nets removed, %d nets to route" % (
    obstructions, removed, len(touched)))

report_dir = os.environ["ECO_REPORT_DIR"]
# Clock nets' layers bound the global router's range too, and left at
# their default they let it put a touched net's guide on Metal5
design.evalTclString("set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4")
design.evalTclString("global_route -verbose")
design.evalTclString("detailed_route -droute_end_iter 64 "
                     "-output_drc %s/%s_drc.rpt -verbose 1" % (report_dir, NAME))

# Every touched net with two or more pins must now be routed within the
# allowed layers
for name in sorted(touched):
    net = block.findNet(name)
    pins = len(net.getITerms()) + len(net.getBTerms())
    if pins < 2:
        continue
    if net.getWire() is None:
        fail("touched net %s was not routed" % name)
    layers = {layer for layer, via, box in wire_shapes(net.getWire())}
    if layers - {"Metal1", "Metal2", "Metal3", "Metal4", "Via1", "Via2", "Via3"}:
        fail("touched net %s was routed on %s" % (name, " ".join(sorted(layers))))
with open(os.path.join(report_dir, NAME + "_drc.rpt")) as stream:
    violations = sum(1 for line in stream if line.startswith("violation type"))
if violations:
    fail("%d routing violations left, see %s/%s_drc.rpt" % (violations, report_dir, NAME))

odb.write_db(block.getDb(), os.environ["ECO_ROUTED"])
print(NAME + "_route: %d nets routed in Metal2 to Metal4, no violation" % len(touched))
