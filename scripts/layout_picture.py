"""Draws a placed or routed DEF as a small PNG for the README."""
import argparse
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--routing", action="store_true", help="show signal wiring too")
parser.add_argument("--grid", action="store_true", help="show the power grid too")
args = parser.parse_args()

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "sky130hd")
sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_sram_macros", "lef")

# LEF views of the kit cells and the two SRAM macros
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [
    os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef"),
    os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef"),
    os.path.join(sram, "sky130_sram_2kbyte_1rw1r_32x512_8.lef"),
    os.path.join(sram, "sky130_sram_1kbyte_1rw1r_32x256_8.lef"),
]
lefdef.macro_resolution_mode = 1
lefdef.produce_routing = args.routing
lefdef.produce_special_routing = args.grid
lefdef.produce_cell_outlines = True
options.lefdef_config = lefdef

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(args.def_file, options, True)
view.load_layer_props(os.path.join(platform, "sky130hd.lyp"))
view.max_hier()
view.zoom_fit()

box = view.active_cellview().cell.dbbox()
height = int(args.width * box.height() / box.width()) if box.width() > 0 else args.width
view.save_image(args.png_file, args.width, height)
print(f"{args.png_file}: {args.width} x {height} pixels, die {box.width():.0f} x {box.height():.0f} um")
