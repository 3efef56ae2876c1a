import os
import re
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


# The router checks no corner spacing against a special net's shapes, so
# its own checker is run on the restored wires after each round. Both nets of
# a marker on a new net are then routed again, since the router keeps its
# rules between nets that it routes. A clock net is never routed again: the
# held metal near such a marker is grown by the kit's corner spacing of its
# layer instead. Growing all the held metal of the region left the router
# stuck on violations, since it closes the neighbouring tracks too.
corner_spacing_um = {"M2": 0.020, "M3": 0.020, "M4": 0.040, "M5": 0.040, "M6": 0.040}
marker_reach_um = 0.5
rounds = 3


def near(box, windows):
    return any(box.xMax() >= w[0] and box.yMax() >= w[1] and box.xMin() <= w[2] and box.yMin() <= w[3] for w in windows)


def add_shape(swire, layer, x_min, y_min, x_max, y_max, windows):
    grow = 0
    if windows and near(odb.Rect(x_min, y_min, x_max, y_max), windows):
        grow = int(round(corner_spacing_um.get(layer.getName(), 0.0) * units))
    odb.dbSBox_create(swire, layer, x_min - grow, y_min - grow, x_max + grow, y_max + grow, "NONE")


# HOLD, ROUTE AND RESTORE
# Each held net gives up its pins, guides and wire while the router runs, so
# that it has nothing to route, and gets them back unchanged after. The
# router stops on the guides of a special net (DRT-0218) and crashes writing
# the access points of its pins, so a held net stays a plain net. Its shapes
# inside the region are copied to one special net meanwhile, which the router
# keeps clear of.
def route(names, windows, round_number):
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
                        for box in via.getBoxes():
                            add_shape(shapes, box.getTechLayer(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax(), windows)
                    else:
                        box = piece.getBox()
                        add_shape(shapes, piece.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), windows)
            copied += inside
            wire.detach()
        held.append((net, iterms, wire, guides))
    print(f"route held: round {round_number}, {len(names)} nets to route, {len(held)} held, "
          f"{copied} with shapes in the region, {len(windows)} windows grown")

    design.evalTclString(f"detailed_route -output_drc $reports/eco_drc_{round_number}.rpt "
                         "-droute_end_iter $droute_end_iter -verbose 1")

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


# CHECK
# The checker also marks many places that sign-off's routing check, which
# reads the wires anew and tries other tile sizes, finds clean. Markers that
# name no new net are therefore only reported, and the last round's are left
# to sign-off.
marker_pattern = re.compile(r"violation type: (.*)\s+srcs:(.*)\s+(?:comment:.*\s+)?bbox = \((.*?),(.*?)\) - \((.*?),(.*?)\) on Layer (\S+)")


def check(round_number):
    report = os.path.join(build, "reports", f"eco_check_{round_number}.rpt")
    if os.path.exists(report):
        os.remove(report)
    design.evalTclString(f"drt::check_drc -box {{{' '.join(map(str, region))}}} -output_file {report} "
                         f"-marker_name eco_check_{round_number}")
    category = block.findMarkerCategory(f"eco_check_{round_number}")
    if category is not None:
        odb.dbMarkerCategory_destroy(category)
    if not os.path.exists(report):
        fail(f"the checker wrote no report {report}")
    found = []
    for rule, sources, x0, y0, x1, y1, layer in marker_pattern.findall(open(report).read()):
        nets = {name.replace("net:", "") for name in sources.split() if name.startswith("net:")}
        found.append((rule.strip(), layer, nets, [float(value) for value in (x0, y0, x1, y1)]))
    return found


names = set(touched)
changed = set(touched)
windows = []
for round_number in range(1, rounds + 1):
    route(names, windows, round_number)
    markers = check(round_number)
    ours = [marker for marker in markers if marker[2] & changed]
    for rule, layer, nets, box in markers:
        print(f"route held: round {round_number} marker {rule}/{layer} {' '.join(sorted(nets))} at "
              f"{(box[0] + box[2]) / 2:.3f} {(box[1] + box[3]) / 2:.3f} um")
    if not ours:
        break
    if round_number == rounds:
        print(f"route held: {len(ours)} markers on the new nets remain after {rounds} rounds, for sign-off's routing check to judge")
        break
    names = set()
    reach = marker_reach_um * units
    for rule, layer, nets, box in ours:
        names |= nets & changed
        for name in sorted(nets - changed):
            net = block.findNet(name)
            if net is not None and net.getSigType() not in ("CLOCK", "POWER", "GROUND") and net.getWire() is not None:
                names.add(name)
            else:
                windows.append((box[0] * units - reach, box[1] * units - reach, box[2] * units + reach, box[3] * units + reach))
    changed |= names
    print(f"route held: round {round_number + 1} routes {' '.join(sorted(names))}")
    for name in sorted(names):
        wire = block.findNet(name).getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)

design.writeDb(os.path.join(build, "8_eco_routed.odb"))
print(f"route held: done in {round_number} rounds, {len(changed)} nets routed")
