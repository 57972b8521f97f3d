import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--platform", required=True)
args = parser.parse_args()

platform = args.platform
lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram_256x64.lef",
    "fakeram7_256x32.lef",
    "fakeram7_64x256.lef")]
cell_gds = [os.path.join(platform, "gds", name) for name in (
    "asap7sc7p5t_28_L_220121a.gds",
    "asap7sc7p5t_28_SL_220121a.gds")]

# layer map and reader options of the platform's technology
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1

layout = db.Layout()
layout.dbu = technology.dbu
layout.read(args.def_file, options)
top = layout.top_cell()

# cell layouts replace the abstracts that the reader made from LEF
# The SRAM macros have no layout in the kit. Their LEF abstracts are not layout
# (each signal pin stands 24 nm from the abstract's own supply bar, where the
# deck asks 40 nm), so the SRAM cells stay empty, as in the platform's own
# stream, for the SRAM's layout to be merged where it exists.
replaced = set()
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    for source in library.each_cell():
        target = layout.cell(source.name)
        if target is None or target.cell_index() == top.cell_index() or source.name in replaced:
            continue
        target.clear()
        target.copy_tree(source)
        replaced.add(source.name)

sram_masters = ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "fakeram7_64x256")
for name in sram_masters:
    cell = layout.cell(name)
    if cell is None:
        sys.exit("no SRAM cell " + name + " in the design")
    cell.clear()

missing = sorted(cell.name for cell in layout.each_cell()
                 if cell.name.endswith(("_L", "_SL")) and cell.name not in replaced)
if missing:
    sys.exit("no layout for cells: " + " ".join(missing[:20]))

layout.write(args.out)
print(f"stream: {args.out}, top {top.name}, {len(replaced)} cell layouts from the kit")
