"""Routes the nets named in ECO_NETS on ECO_INPUT with every other signal net
held, and writes ECO_OUTPUT. With ECO_KEEP = 1 the named nets keep their
wires and guides, and the router mends them where they break a rule. ECO_GROW
names a file of marker boxes (layer and box in database units): held shapes on
that layer near a box stand grown by GROW_NM while the router runs."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb
import openroad

import held

build = os.environ["BUILD_DIR"]
keep = os.environ.get("ECO_KEEP", "0") == "1"
# Corner spacing on M2 and M3 is 20 nm, against 18 nm of plain spacing: a
# held shape grown by 3 nm keeps a new corner at least 21 nm from its own.
GROW_NM = 3
NEAR_NM = 40

tech = openroad.Tech()
design = openroad.Design(tech)
design.evalTclString("source flow/setup.tcl")
design.readDb(os.path.join(build, os.environ["ECO_INPUT"]))
block = design.getBlock()
units = block.getDbUnitsPerMicron()


def fail(message):
    print(f"route held: {message}")
    sys.exit(1)


try:
    names = set(held.read_names(os.path.join(build, os.environ["ECO_NETS"])))
    nets = held.find_nets(block, sorted(names))
except (held.HeldError, OSError) as error:
    fail(str(error))
if not names:
    print("route held: no nets to route, the database is written as it is")
    design.writeDb(os.path.join(build, os.environ["ECO_OUTPUT"]))
    sys.exit(0)
for net in nets:
    if keep != (net.getWire() is not None):
        fail(f"{net.getName()} {'has no' if keep else 'still has its'} wire")

grow = []
if os.environ.get("ECO_GROW"):
    try:
        with open(os.path.join(build, os.environ["ECO_GROW"])) as stream:
            for line in stream:
                fields = line.split()
                if not fields:
                    continue
                layer = block.getTech().findLayer(fields[0])
                if len(fields) != 5 or layer is None:
                    fail(f"unparsed line in {os.environ['ECO_GROW']}: {line.strip()!r}")
                grow.append((layer, tuple(int(value) for value in fields[1:])))
    except (OSError, ValueError) as error:
        fail(str(error))
near = NEAR_NM * units // 1000
bloat = GROW_NM * units // 1000


def grown(layer, box):
    """The box grown, if it lies near a marker box on its layer."""
    for marker_layer, marker in grow:
        if marker_layer == layer and box[2] >= marker[0] - near and box[3] >= marker[1] - near \
                and box[0] <= marker[2] + near and box[1] <= marker[3] + near:
            return (box[0] - bloat, box[1] - bloat, box[2] + bloat, box[3] + bloat)
    return None


# REGION
# The named nets' pins with a margin. The held wires of every net that
# reaches it are copied as special wires, which the router keeps clear of.
region = held.region_of(block, nets)
print("route held: {} nets{}, region {:.2f} {:.2f} {:.2f} {:.2f} um".format(
    len(names), " kept" if keep else "", *(value / units for value in region)))


# HOLD, ROUTE AND RESTORE
# Each held net gives up its pins, guides and wire while the router runs, so
# that it has nothing to route, and gets them back unchanged after. The
# router stops on the guides of a special net (DRT-0218) and crashes writing
# the access points of its pins, so a held net stays a plain net. Its shapes,
# patches included, stand meanwhile on one special net. The router checks no
# corner spacing against a special net's shapes, so eco/check_held.py looks
# for it after the route.
def route():
    obstacles = odb.dbNet_create(block, "eco_held_wires")
    obstacles.setSpecial()
    obstacles.setSigType("SIGNAL")
    shapes = odb.dbSWire_create(obstacles, "ROUTED")
    kept = []
    copied = 0
    grew = 0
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
            pieces = held.wire_shapes(wire)
            if any(held.touches(held.box_of(item), region) for item in pieces):
                copied += 1
                for item in pieces:
                    if item[0] == "via":
                        odb.dbSBox_create(shapes, item[1], item[3], item[4], "NONE")
                        layer_boxes = [(box.getTechLayer(), (box.xMin() + item[3], box.yMin() + item[4],
                                                             box.xMax() + item[3], box.yMax() + item[4]))
                                       for box in item[1].getBoxes() if box.getTechLayer() is not None]
                    else:
                        odb.dbSBox_create(shapes, item[1], *item[2], "NONE")
                        layer_boxes = [(item[1], item[2])]
                    for layer, box in layer_boxes if grow else []:
                        bigger = grown(layer, box)
                        if bigger is not None:
                            odb.dbSBox_create(shapes, layer, *bigger, "NONE")
                            grew += 1
            wire.detach()
        kept.append((net, iterms, wire, guides))
    print(f"route held: {len(names)} nets to route, {len(kept)} held, {copied} reaching the region, "
          f"{grew} shapes grown near {len(grow)} markers")

    design.evalTclString("detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $droute_end_iter -verbose 1")

    odb.dbNet_destroy(obstacles)
    for net, iterms, wire, guides in kept:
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


try:
    route()
except held.HeldError as error:
    fail(str(error))
design.writeDb(os.path.join(build, os.environ["ECO_OUTPUT"]))
print("route held: done")
