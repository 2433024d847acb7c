# GDS of the routed block from its DEF and the kit's cell layouts (def_file, gds_file)

import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
lef_dir = os.path.join(platform, "lef")
gds_dir = os.path.join(platform, "gds")

# Layer map and reader settings of the platform
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

# The technology file names its LEF relative to the DEF's folder, where a build
# folder has none, and the vias would then be lost with only a warning. The LEFs
# are given by full path instead.
config.lef_files = [
    os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_SL_1x_220121a.lef"),
] + [os.path.join(lef_dir, macro + ".lef") for macro in os.environ["SRAM_MACROS"].split()]
config.read_lef_with_def = False
config.produce_placement_blockages = False
config.produce_regions = False

# Cell layouts of the kit, LVT and SLVT
cells = pya.Layout()
for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
    cells.read(os.path.join(gds_dir, name))
config.macro_layouts = [cells]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Every placed standard cell must have come from the kit's layouts. The SRAMs have
# none and stay as their LEF views, which sign-off treats as black boxes.
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() and not cell.name.startswith("fakeram"):
        missing.append(cell.name)
if missing:
    print("no layout for %d cells, such as %s" % (len(missing), missing[0]))
    sys.exit(1)

layout.write(gds_file)
print("wrote %s: top cell %s, %d cells" % (gds_file, top.name, layout.cells()))
