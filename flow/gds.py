# GDS stream-out

import os
import re
import sys

import klayout.db as db

kit = os.environ["KIT"]
out = os.environ["OUT"]
level = os.environ["LEVEL"]
platform_asap7 = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
platform_sg13g2 = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

# Name the kit's technology, LEF and cell GDS files in place
if kit == "asap7":
    technology = f"{platform_asap7}/KLayout/asap7.lyt"
    layer_map = ""
    lefs = [f"{platform_asap7}/lef/asap7_tech_1x_201209.lef"] + [
        f"{platform_asap7}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")
    ]
    cell_gds = [f"{platform_asap7}/gds/asap7sc7p5t_28_{flavour}_220121a.gds" for flavour in ("R", "L", "SL")]
elif kit == "sg13g2":
    technology = f"{platform_sg13g2}/sg13g2.lyt"
    layer_map = f"{platform_sg13g2}/sg13g2.map"
    lefs = [f"{platform_sg13g2}/lef/sg13g2_tech.lef", f"{platform_sg13g2}/lef/sg13g2_stdcell.lef"]
    cell_gds = [f"{platform_sg13g2}/gds/sg13g2_stdcell.gds"]
else:
    sys.exit(f"gds: unknown kit {kit}")
for path in [technology, *lefs, *cell_gds] + ([layer_map] if layer_map else []):
    if not os.path.isfile(path):
        sys.exit(f"gds: missing {path}")

# Read the DEF with absolute LEF paths, because the technology file names
# its LEF relative to the DEF's folder and a wrong path only warns
tech = db.Technology()
tech.load(technology)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
if layer_map:
    options.lefdef_config.map_file = layer_map
layout = db.Layout()
layout.read(f"{out}/final.def", options)
top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"gds: expected one top cell in the DEF, found {len(top)}")
top_name = top[0].name
print(f"gds: read {out}/final.def, top cell {top_name}", flush=True)

# Empty the cells that the LEF gave, keeping the DEF's vias, and read the
# kit's cell layouts in their place
for cell in layout.each_cell():
    if cell.cell_index() != top[0].cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)
    print(f"gds: merged {path}", flush=True)

# Copy the top cell's tree alone, and fail on any cell left without layout
merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(layout.cell(top_name))
empty = [cell.name for cell in merged.each_cell() if cell.is_empty()]
if empty:
    sys.exit(f"gds: {len(empty)} cells without layout, first {', '.join(sorted(empty)[:5])}")
merged.write(f"{out}/final.gds")
print(f"gds: wrote {out}/final.gds, {merged.cells()} cells", flush=True)
