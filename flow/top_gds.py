import os
import re
import sys

import pya

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
build = os.environ["BUILD_DIR"]
level = os.environ["LEVEL"]
partitions = os.environ.get("PARTITION_GDS", "").split()

# TECHNOLOGY
# The platform's .lyt names its LEFs relative to the DEF's folder, so a copy names each by its
# full path, the partitions' abstracts included.
with open(os.path.join(kit, "KLayout", "asap7.lyt")) as stream:
    technology = stream.read()
with open(os.path.join(build, "8_final.def")) as stream:
    masters = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", stream.read(), re.MULTILINE))
used = sorted({match.group(1) for master in masters if (match := re.search(r"_ASAP7_75t_(L|SL|R)$", master))})
blocks = sorted(master for master in masters if master.startswith("prach_"))
lefs = [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(kit, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in used]
lefs += [os.path.abspath(os.path.join(build, "abstracts", f"{block}.lef")) for block in blocks]
technology = re.sub(r"<lef-files>.*?</lef-files>", "".join(f"<lef-files>{lef}</lef-files>" for lef in lefs), technology)
technology_file = os.path.join(build, "klayout.lyt")
with open(technology_file, "w") as stream:
    stream.write(technology)
tech = pya.Technology()
tech.load(technology_file)

# TOP
# Cells made from LEF are emptied and filled again from the kit's GDS. The partitions stay empty
# here, as black boxes with their own GDS.
layout = pya.Layout()
layout.read(os.path.join(build, "8_final.def"), tech.load_layout_options)
top = layout.cell(level)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for flavour in used:
    layout.read(os.path.join(kit, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(level).copy_tree(top)
errors = []
for cell in result.each_cell():
    if cell.is_empty() and cell.name not in blocks:
        errors.append(f"cell {cell.name} has no layout")
    if cell.name != level and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is placed nowhere")
for error in errors:
    print(f"gds: {error}")
if errors:
    sys.exit(1)
result.write(os.path.join(build, "8_final.gds"))
print(f"gds: {level} with {len(used)} flavours and {len(blocks)} partition masters")

# ASSEMBLY
# Each partition's GDS replaces its empty cell. Its library cells overwrite the top's copies,
# which are the same layouts, so no shape is doubled.
if partitions:
    options = pya.LoadLayoutOptions()
    options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
    for path in partitions:
        result.read(path, options)
    missing = [block for block in blocks if result.cell(block) is None or result.cell(block).is_empty()]
    if missing:
        print(f"gds: no layout for {' '.join(missing)}")
        sys.exit(1)
    result.write(os.path.join(build, f"{level}_assembled.gds"))
    print(f"gds: {level}_assembled.gds with {' '.join(os.path.basename(path) for path in partitions)}")
