# Top GDS merge

import os
import re
import sys

import pya

FLOW_HOME = os.environ["FLOW_HOME"]
PLATFORM = os.path.join(FLOW_HOME, "platforms/asap7")
BANK_VIEWS = os.environ.get("BANK_VIEWS", "build/bpu_bank/views")
BANK_GDS = os.environ.get("BANK_GDS", "build/bpu_bank/6_final.gds")
DESIGN = "bpu"
BUILD = os.environ.get("TOP_BUILD", "build/bpu")
DEF = os.path.join(BUILD, "8_final.def")
OUT = os.path.join(BUILD, "8_final.gds")
LEFS = [os.path.join(PLATFORM, "lef", name) for name in
        ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
         "asap7sc7p5t_28_SL_1x_220121a.lef")] + [os.path.join(BANK_VIEWS, "bpu_bank.lef"), "views/droop_sensor.lef"]
CELL_GDS = [os.path.join(PLATFORM, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds") for flavor in ("L", "R", "SL")]

# The sensor and the kit's SRAMs are black boxes without a layout
ALLOWED_EMPTY = re.compile(r"droop_sensor|fakeram.*")


def main():
    for path in LEFS + CELL_GDS + [BANK_GDS, DEF]:
        if not os.path.isfile(path):
            print(f"merge_gds: {path} is missing", flush=True)
            return 1

    # Read the DEF with the platform's layer map and absolute LEF paths, since
    # the technology's own paths count from the DEF's folder
    tech = pya.Technology()
    tech.load(os.path.join(PLATFORM, "KLayout/asap7.lyt"))
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in LEFS]
    options.lefdef_config.read_lef_with_def = False
    layout = pya.Layout()
    layout.read(DEF, options)
    top_index = layout.cell(DESIGN).cell_index()
    print(f"merge_gds: read {DEF}", flush=True)

    # Empty the cells that the LEF views drew, keeping the vias
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
            cell.clear()

    # Fill them from the kit's GDS, then the bank from its own. Cells that the
    # bank's GDS shares with the kit are taken once.
    for path in CELL_GDS + [BANK_GDS]:
        merge = pya.LoadLayoutOptions()
        merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
        layout.read(path, merge)
        print(f"merge_gds: merged {path}", flush=True)

    # Copy the top's tree alone, and stop on a cell without a layout
    merged = pya.Layout()
    merged.dbu = layout.dbu
    top = merged.create_cell(DESIGN)
    top.copy_tree(layout.cell(DESIGN))
    empty = sorted(cell.name for cell in merged.each_cell()
                   if cell.is_empty() and not ALLOWED_EMPTY.fullmatch(cell.name) and cell.name != DESIGN)
    if empty:
        print(f"merge_gds: {len(empty)} cells have no layout, such as {', '.join(empty[:5])}", flush=True)
        return 1
    # Leave the dates out, so that the same layout gives the same file
    options = pya.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(OUT, options)
    print(f"merge_gds: wrote {OUT} with {merged.cells()} cells", flush=True)
    return 0


sys.exit(main())
