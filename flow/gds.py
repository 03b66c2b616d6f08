import os
import sys

import klayout.db as db

build = os.path.abspath(os.environ["FLOW_BUILD"])
top = os.environ["DESIGN_TOP"]
kit = os.environ["PDK_ROOT"] + "/sky130A"
cells = f"{kit}/libs.ref/sky130_fd_sc_hd"
srams = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]

# LEF AND DEF READER
# Every path is absolute, because the reader otherwise looks for LEFs beside the DEF and drops the
# signal vias with only a warning.
lefdef = db.LEFDEFReaderConfiguration()
lefdef.map_file = f"{kit}/libs.tech/klayout/tech/sky130A.map"
lefdef.read_lef_with_def = False
lefdef.lef_files = [
    f"{cells}/techlef/sky130_fd_sc_hd__nom.tlef",
    f"{cells}/lef/sky130_fd_sc_hd.lef",
] + [f"{build}/lef/{name}.lef" for name in srams]
lefdef.macro_resolution_mode = 1
lefdef.dbu = 0.001
options = db.LoadLayoutOptions()
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(f"{build}/6_final.def", options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds: no cell {top} in the DEF")

# CELL VIEWS
# The cells' and the SRAMs' GDS replace the LEF views of the same name. The two SRAMs share their
# OpenRAM bit and peripheral cells, which are the same in both.
overwrite = db.LoadLayoutOptions()
overwrite.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
views = [f"{cells}/gds/sky130_fd_sc_hd.gds"] + [f"{kit}/libs.ref/sky130_sram_macros/gds/{name}.gds" for name in srams]
drawn = set()
for view in views:
    library = db.Layout()
    library.read(view)
    drawn.update(cell.name for cell in library.each_cell())
    layout.read(view, overwrite)

# Vias are drawn by the DEF reader. Any other cell without a GDS would pass as an empty box.
abstract = sorted(layout.cell(index).name for index in top_cell.each_child_cell()
                  if not layout.cell(index).name.startswith("VIA_") and layout.cell(index).name not in drawn)
if abstract:
    sys.exit(f"gds: no layout for {' '.join(abstract[:10])}")

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top_cell.cell_index())
layout.write(f"{build}/6_final.gds", save)
print(f"gds: {build}/6_final.gds, {layout.cells()} cells")
