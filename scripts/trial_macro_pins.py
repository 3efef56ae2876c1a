# Trial of the tenth pass (runs/tenth_pass.rst), not part of the build: writes a copy of the
# assembled top GDS with the kit LEFs' M4 supply pins of every nested macro drawn into the top
# cell, so that sign-off's drc can be run on it from a scratch configuration. The result is
# recorded under the M4.W.3 row of signoff/pending; the flow's GDS does not carry these shapes.
#   SRC=build/prach_top/prach_top_assembled.gds DST=/tmp/assembled_pins.gds $PYTHON_EXE scripts/trial_macro_pins.py
import os, re, pya
kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
src, dst = os.environ["SRC"], os.environ["DST"]
def supply_rects(lef):
    text = open(lef).read()
    rects = []
    for pin in ("VDD", "VSS"):
        body = re.search(r"PIN %s\b(.*?)END %s" % (pin, pin), text, re.S).group(1)
        layer = None
        for line in body.split("\n"):
            m = re.match(r"\s*LAYER (\S+)", line)
            if m: layer = m.group(1); continue
            m = re.match(r"\s*RECT ([\d.\-]+) ([\d.\-]+) ([\d.\-]+) ([\d.\-]+)", line)
            if m and layer == "M4": rects.append([float(v) for v in m.groups()])
    return rects
layout = pya.Layout(); layout.read(src)
top = layout.top_cell()
m4 = layout.layer(40, 0)
count = 0
for name in ("fakeram_256x128", "fakeregfile_64x64", "fakeregfile_128x64"):
    cell = layout.cell(name)
    if cell is None: continue
    rects = supply_rects(os.path.join(kit, name + ".lef"))
    it = top.begin_instances_rec()
    it.targets = [cell.cell_index()]
    placements = 0
    while not it.at_end():
        trans = it.dtrans() * it.inst_dtrans()
        for x1, y1, x2, y2 in rects:
            box = pya.DBox(x1, y1, x2, y2).transformed(trans)
            top.shapes(m4).insert(box)
            count += 1
        placements += 1
        it.next()
    print(name, placements, "placements", len(rects), "rects each")
layout.write(dst)
print("drawn", count)
