# Bank GDS merge

import os
import re

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
design = "bpu_bank"
srams = ["fakeram_256x64", "fakeram7_128x64", "fakeram_256x128"]
cell_layouts = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds") for flavor in ("L", "R")]

# Take the layer map from the platform's technology, with the LEF paths made absolute, since the
# technology names them from the DEF's folder
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
    *(f"{sram}.lef" for sram in srams))]

# Read the DEF and empty every cell but the vias, which the cell layouts then fill
print(f"gds: reading {def_path}", flush=True)
layout = pya.Layout()
layout.read(def_path, options)
top = layout.cell(design)
if top is None:
    raise RuntimeError(f"gds: {def_path} holds no cell {design}")
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_layouts:
    print(f"gds: merging {path}", flush=True)
    layout.read(path)

# Copy the design's tree alone, so that unused library cells stay out
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

# The SRAMs have no layout in the platform and stay empty, as black boxes. Any other empty cell is an error.
empty = sorted(cell.name for cell in result.each_cell() if cell.is_empty() and cell.name != design)
missing = [name for name in empty if not any(re.fullmatch(sram, name) for sram in srams)]
for name in empty:
    print(f"gds: {name} has no layout{'' if name in missing else ', kept as a black box'}", flush=True)
if missing:
    raise RuntimeError(f"gds: {len(missing)} cells have no layout")
orphans = [cell.name for cell in result.each_cell() if cell.name != design and cell.parent_cells() == 0]
if orphans:
    raise RuntimeError(f"gds: cells outside the design: {', '.join(orphans)}")

# Write no timestamps, so that the same layout always gives the same file
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
result.write(out, options)
print(f"gds: wrote {out} with {result.cells()} cells", flush=True)
