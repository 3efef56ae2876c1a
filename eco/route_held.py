import os
import sys

import odb
import openroad

build = os.environ["BUILD_DIR"]
margin_um = 10.0

tech = openroad.Tech()
design = openroad.Design(tech)
design.evalTclString("source flow/setup.tcl")
design.readDb(os.path.join(build, "8_eco_placed.odb"))
block = design.getBlock()
units = block.getDbUnitsPerMicron()

with open(os.path.join(build, "eco_touched.txt")) as stream:
    touched = {line.strip() for line in stream if line.strip()}


def fail(message):
    print(f"route held: {message}")
    sys.exit(1)


# REGION
# The touched nets' pins with a margin. Held wires inside it are copied as
# special wires, which the router keeps clear of.
boxes = []
for name in sorted(touched):
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name}")
    if net.getWire() is not None:
        fail(f"{name} still has its wire")
    for iterm in net.getITerms():
        boxes.append(iterm.getBBox())
    for bterm in net.getBTerms():
        boxes.append(bterm.getBBox())
margin = int(margin_um * units)
region = (min(box.xMin() for box in boxes) - margin, min(box.yMin() for box in boxes) - margin,
          max(box.xMax() for box in boxes) + margin, max(box.yMax() for box in boxes) + margin)
print("route held: {} nets, region {:.2f} {:.2f} {:.2f} {:.2f} um".format(len(touched), *(value / units for value in region)))


def in_region(box):
    return box.xMax() >= region[0] and box.yMax() >= region[1] and box.xMin() <= region[2] and box.yMin() <= region[3]


# HOLD, ROUTE AND RESTORE
# Each held net gives up its pins, guides and wire while the router runs, so
# that it has nothing to route, and gets them back unchanged after. The
# router stops on the guides of a special net (DRT-0218) and crashes writing
# the access points of its pins, so a held net stays a plain net. Its shapes
# inside the region are copied to one special net meanwhile, which the router
# keeps clear of. It checks no corner spacing against that net's shapes, so
# sign-off's routing check is the judge of it.
def route(names):
    obstacles = odb.dbNet_create(block, "eco_held_wires")
    obstacles.setSpecial()
    obstacles.setSigType("SIGNAL")
    shapes = odb.dbSWire_create(obstacles, "ROUTED")
    held = []
    copied = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial() or net.getName() in names:
            continue
        guides = []
        for guide in net.getGuides():
            box = guide.getBox()
            guides.append((guide.getLayer(), guide.getViaLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()),
                           guide.isCongested(), guide.isConnectedToTerm(), guide.isJumper()))
        net.clearGuides()
        iterms = list(net.getITerms())
        for iterm in iterms:
            iterm.disconnect()
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            shape = odb.dbWirePathShape()
            inside = False
            while paths.getNextPath(path):
                while paths.getNextShape(shape):
                    piece = shape.shape
                    if not in_region(piece.getBox()):
                        continue
                    inside = True
                    if piece.isVia():
                        via = piece.getTechVia() or piece.getVia()
                        x, y = shape.point.getX(), shape.point.getY()
                        odb.dbSBox_create(shapes, via, x, y, "NONE")
                    else:
                        box = piece.getBox()
                        odb.dbSBox_create(shapes, piece.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
            copied += inside
            wire.detach()
        held.append((net, iterms, wire, guides))
    print(f"route held: {len(names)} nets to route, {len(held)} held, {copied} with shapes in the region")

    design.evalTclString("detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $droute_end_iter -verbose 1")

    odb.dbNet_destroy(obstacles)
    for net, iterms, wire, guides in held:
        for iterm in iterms:
            iterm.connect(net)
        if wire is not None:
            wire.attach(net)
        for layer, via_layer, box, congested, connected, jumper in guides:
            guide = odb.dbGuide_create(net, layer, via_layer, odb.Rect(*box), congested)
            guide.setIsConnectedToTerm(connected)
            guide.setIsJumper(jumper)
    unrouted = [name for name in sorted(names) if block.findNet(name).getWire() is None]
    if unrouted:
        fail(f"nets left without a wire: {' '.join(unrouted)}")


route(touched)
design.writeDb(os.path.join(build, "8_eco_routed.odb"))
print("route held: done")
