import os
import re
import sys

import pya

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
build = os.environ["BUILD_DIR"]
level = os.environ["LEVEL"]
flavours = {"L": "L", "SL": "SL", "R": "R"}

# TECHNOLOGY
# The platform's .lyt names its technology LEF relative to the DEF's folder,
# and a DEF streamed from elsewhere then loses its vias with a warning only.
# A copy in the build folder names every LEF by its full path instead.
with open(os.path.join(kit, "KLayout", "asap7.lyt")) as stream:
    technology = stream.read()
with open(os.path.join(build, "8_final.def")) as stream:
    masters = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", stream.read(), re.MULTILINE))
used = sorted({match.group(1) for master in masters if (match := re.search(r"_ASAP7_75t_(L|SL|R)$", master))})
macros = sorted(master for master in masters if master.startswith("fake"))
lefs = [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(kit, "lef", f"asap7sc7p5t_28_{flavours[flavour]}_1x_220121a.lef") for flavour in used]
lefs += [os.path.join(kit, "lef", f"{macro}.lef") for macro in macros]
technology = re.sub(r"<lef-files>.*?</lef-files>", "".join(f"<lef-files>{lef}</lef-files>" for lef in lefs), technology)
technology_file = os.path.join(build, "klayout.lyt")
with open(technology_file, "w") as stream:
    stream.write(technology)
tech = pya.Technology()
tech.load(technology_file)

# DEF
layout = pya.Layout()
layout.read(os.path.join(build, "8_final.def"), tech.load_layout_options)
top = layout.cell(level)

# CELL LAYOUTS
# The DEF reader makes each cell from its LEF. Those are emptied and filled
# again from the kit's GDS, so every cell is the library's own layout. Vias
# made from the LEF stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for flavour in used:
    layout.read(os.path.join(kit, "gds", f"asap7sc7p5t_28_{flavours[flavour]}_220121a.gds"))

# CHECKS
# The fakeram and fakeregfile macros have no layout in the kit and stay
# empty, as black boxes. Any other empty cell is an error.
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(level)
result_top.copy_tree(top)
errors = []
for cell in result.each_cell():
    if cell.is_empty() and not cell.name.startswith("fake"):
        errors.append(f"cell {cell.name} has no layout")
    if cell.name != level and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is placed nowhere")
for error in errors:
    print(f"gds: {error}")
if errors:
    sys.exit(1)

result.write(os.path.join(build, "8_final.gds"))
print(f"gds: {level} with {len(used)} flavours and {len(macros)} macro masters")
