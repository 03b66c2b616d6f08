import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
libs = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref")

# LAYOUT FROM DEF AND LEF
config = db.LEFDEFReaderConfiguration()
config.lef_files = [
    f"{libs}/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef",
    f"{libs}/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef",
    f"{libs}/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef",
    f"{libs}/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef",
]
config.produce_cell_outlines = True
config.macro_resolution_mode = 1
config.produce_placement_blockages = True
options = db.LoadLayoutOptions()
options.lefdef_config = config

# PICTURE
view = lay.LayoutView()
view.load_layout(definition, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
shown = {"OUTLINE": "#8a8a8a", "PLACEMENT_BLK": "#e07000", "met2.PIN": "#d01010", "met3.PIN": "#d01010"}
layout = view.cellview(0).layout()
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name in shown:
        properties = lay.LayerProperties()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = properties.frame_color = int(shown[info.name][1:], 16)
        properties.dither_pattern = 0 if info.name.endswith("PIN") else 1
        view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(picture, 2400, 640)
print(f"image: {picture}")
