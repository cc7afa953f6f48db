"""The final DEF as GDS, with the platform's layer map and the cells' own layouts."""

import glob
import os
import sys

import klayout.db as db

platform, source, target = (os.environ[name] for name in ("PLATFORM_DIR", "LAYOUT_DEF", "LAYOUT_GDS"))

technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config

# The technology's LEF paths count from the DEF's folder, and a GDS streamed
# elsewhere loses its vias with no more than a warning, so every LEF is named
# here in full.
lefdef.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + [
    f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")] + [
    f"{platform}/lef/fakeram7_64x256.lef"]
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = sorted(glob.glob(f"{platform}/gds/asap7sc7p5t_28_*_220121a.gds"))

layout = db.Layout()
layout.read(source, options)

# The SRAM has no layout of its own. Its cell is left empty, a black box that
# sign-off takes as its LEF pins.
for cell in layout.each_cell():
    if cell.name == "fakeram7_64x256":
        cell.clear_shapes()

top = layout.top_cells()
if len(top) != 1 or top[0].name != "dalby_svd":
    sys.exit(f"stream_gds: the layout has the top cells {[cell.name for cell in top]}, not dalby_svd alone")
missing = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != "fakeram7_64x256"]
if missing:
    sys.exit(f"stream_gds: {len(missing)} cells have no layout, such as {missing[:5]}")

layout.write(target)
print(f"stream_gds: {layout.cells()} cells, {target}")
