"""Runs the router's checker on ECO_INPUT around the pins of the nets named in
ECO_CHECKED and writes to ECO_MARKERS those of them that are a source of a
marker, and to ECO_BOXES each such marker's layer and box in database units.

The router keeps the changed nets clear of the held wires, which stand on a
special net while it runs, but checks no corner spacing against a special
net's shapes. The checker here reads every net as a plain one, as sign-off's
routing check does, with the guides taken off first (they stay in the
database, which is not written)."""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import openroad

import held

build = os.environ["BUILD_DIR"]
report = os.path.join(build, "reports", os.environ["ECO_REPORT"])

tech = openroad.Tech()
design = openroad.Design(tech)
design.evalTclString("source flow/setup.tcl")
design.readDb(os.path.join(build, os.environ["ECO_INPUT"]))
block = design.getBlock()
units = block.getDbUnitsPerMicron()


def fail(message):
    print(f"check held: {message}")
    sys.exit(1)


try:
    names = set(held.read_names(os.path.join(build, os.environ["ECO_CHECKED"])))
    nets = held.find_nets(block, sorted(names))
    region = held.region_of(block, nets)
except (held.HeldError, OSError) as error:
    fail(str(error))
print("check held: {} nets, region {:.2f} {:.2f} {:.2f} {:.2f} um".format(len(names), *(value / units for value in region)))

for net in block.getNets():
    net.clearGuides()
if os.path.exists(report):
    os.remove(report)
design.evalTclString("drt::check_drc -box {{{} {} {} {}}} -output_file {} -marker_name eco_check".format(*region, report))
if not os.path.exists(report):
    fail(f"the checker wrote no report {report}")

# MARKERS
# Three lines a marker: its type, its sources, its box and layer.
TYPE = re.compile(r"^violation type: (.+)$")
SOURCES = re.compile(r"^\s+srcs: (.*)$")
BOX = re.compile(r"^\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$")
markers = []
with open(report) as stream:
    lines = [line.rstrip("\n") for line in stream if line.strip()]
if len(lines) % 3:
    fail(f"{report}: {len(lines)} lines, not three a marker")
for first in range(0, len(lines), 3):
    kind, sources, box = (TYPE.match(lines[first]), SOURCES.match(lines[first + 1]), BOX.match(lines[first + 2]))
    if not (kind and sources and box):
        fail(f"{report}: unparsed marker at line {first + 1}: {lines[first]!r}")
    marker_nets = []
    for source in sources.group(1).split():
        category, _, name = source.partition(":")
        if category == "net":
            net = block.findNet(name)
            if net is None:
                fail(f"{report}: no net {name}")
            marker_nets.append(net.getName())
        elif category not in ("iterm", "inst", "bterm", "obs"):
            fail(f"{report}: unparsed source {source!r}")
    markers.append((kind.group(1), marker_nets, box.groups()))

ours = [marker for marker in markers if any(name in names for name in marker[1])]
print(f"check held: {len(markers)} markers in the region, {len(ours)} on the checked nets")
for kind, marker_nets, box in ours:
    print("check held: {} on {} at {} {} um between {}".format(kind, box[4], box[0], box[1], " and ".join(marker_nets)))

with open(os.path.join(build, os.environ["ECO_MARKERS"]), "w") as stream:
    for name in sorted({name for marker in ours for name in marker[1] if name in names}):
        stream.write(name + "\n")
with open(os.path.join(build, os.environ["ECO_BOXES"]), "w") as stream:
    for kind, marker_nets, box in ours:
        corners = [int(round(float(value) * units)) for value in box[:4]]
        stream.write(" ".join([box[4]] + [str(value) for value in corners]) + "\n")
print("check held: done")
