"""Shared by the ECO's routing and checking steps: the nets named in a list
file, the region around their pins, and each wire's shapes as rectangles and
vias, patches included."""

import odb

MARGIN_UM = 10.0

# The wire's own opcodes: a patch (RECT) holds four numbers, the first in its
# own entry and three in operand entries after it.
WOP_RECT = 14
WOP_OPERAND = 11
WOP_MASK = 0x1F


class HeldError(Exception):
    pass


def read_names(path):
    with open(path) as stream:
        return [line.strip() for line in stream if line.strip()]


def find_nets(block, names):
    nets = []
    for name in names:
        net = block.findNet(name)
        if net is None:
            raise HeldError(f"no net {name}")
        nets.append(net)
    return nets


def region_of(block, nets):
    """The nets' pins with a margin, in database units."""
    boxes = [iterm.getBBox() for net in nets for iterm in net.getITerms()]
    boxes += [bterm.getBBox() for net in nets for bterm in net.getBTerms()]
    if not boxes:
        raise HeldError("the nets have no pins")
    margin = int(MARGIN_UM * block.getDbUnitsPerMicron())
    return (min(box.xMin() for box in boxes) - margin, min(box.yMin() for box in boxes) - margin,
            max(box.xMax() for box in boxes) + margin, max(box.yMax() for box in boxes) + margin)


def touches(box, region):
    return box[2] >= region[0] and box[3] >= region[1] and box[0] <= region[2] and box[1] <= region[3]


def patches(wire):
    """The patches' offsets in the order the wire holds them."""
    found = []
    index = 0
    length = wire.length()
    while index < length:
        if wire.getOpcode(index) & WOP_MASK == WOP_RECT:
            if index + 3 >= length or any(wire.getOpcode(index + step) & WOP_MASK != WOP_OPERAND for step in (1, 2, 3)):
                raise HeldError(f"a patch of {wire.getNet().getName()} has no four numbers")
            found.append(tuple(wire.getData(index + step) for step in range(4)))
            index += 4
        else:
            index += 1
    return found


def wire_shapes(wire):
    """Each shape as ("wire", layer, box) or ("via", via, is_tech_via, x, y).
    The path iterator gives the segments and vias; it leaves out patches,
    whose layer and point the decoder gives and whose offsets come from the
    wire's entries."""
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            piece = shape.shape
            if piece.isVia():
                tech_via = piece.getTechVia()
                via = tech_via if tech_via is not None else piece.getVia()
                shapes.append(("via", via, tech_via is not None, shape.point.getX(), shape.point.getY()))
            else:
                box = piece.getBox()
                shapes.append(("wire", piece.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    offsets = patches(wire)
    if not offsets:
        return shapes
    name = wire.getNet().getName()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    taken = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE,
                      odb.dbWireDecoder.JUNCTION):
            layer = decoder.getLayer()
            point = None
        elif opcode == odb.dbWireDecoder.POINT:
            point = tuple(decoder.getPoint()[:2])
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = tuple(decoder.getPoint_ext()[:2])
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            if layer is not None:
                layer = via.getBottomLayer() if layer == via.getTopLayer() else via.getTopLayer()
        elif opcode == odb.dbWireDecoder.RECT:
            if point is None or layer is None or taken >= len(offsets):
                raise HeldError(f"a patch of {name} has no point or layer")
            dx1, dy1, dx2, dy2 = offsets[taken]
            taken += 1
            shapes.append(("wire", layer, (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)))
    if taken != len(offsets):
        raise HeldError(f"{name}: {len(offsets)} patches in the wire, {taken} decoded")
    return shapes


def shape_key(item):
    if item[0] == "via":
        return ("via", item[1].getName(), item[3], item[4])
    return (item[1].getName(),) + item[2]


def box_of(item):
    if item[0] == "via":
        box = item[1].getBBox()
        return (box.xMin() + item[3], box.yMin() + item[4], box.xMax() + item[3], box.yMax() + item[4])
    return item[2]
