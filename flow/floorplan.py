import os
import re
import sys

import odb
from openroad import Design, Tech

build = os.environ["FLOW_BUILD"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/2_1_die.odb")
design.evalTclString("source flow/settings.tcl")
block = design.getBlock()


def setting(name):
    return design.evalTclString(f"set {name}")


def number(name):
    return float(setting(name))


def dbu(microns):
    return int(round(microns * block.getDbUnitsPerMicron()))


def microns(value):
    return value / block.getDbUnitsPerMicron()


def grid(value, step):
    return int(round(value / step)) * step


# MACROS BY NAME
orientation = dict(zip(setting("macro_orient").split()[::2], setting("macro_orient").split()[1::2]))
row_order = setting("macro_row").split()
macros = {}
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    matches = [name for name in row_order if re.search(rf"(^|[._]){name}([._]|$)", inst.getName())]
    if len(matches) != 1:
        sys.exit(f"floorplan: macro {inst.getName()} maps to {matches or 'no row slot'}")
    if matches[0] in macros:
        sys.exit(f"floorplan: two macros for {matches[0]}")
    macros[matches[0]] = inst
missing = [name for name in row_order if name not in macros]
if missing:
    sys.exit(f"floorplan: no macro for {' '.join(missing)}")

# ROW ACROSS THE MIDDLE
core = block.getCoreArea()
die = block.getDieArea()
core_width = microns(core.dx())
macro_widths = sum(microns(macros[name].getMaster().getWidth()) for name in row_order)
channel_west = number("channel_west")
gaps = [float(width) for width in setting("channel_widths").split()]
if len(gaps) != len(row_order):
    sys.exit(f"floorplan: {len(gaps)} channel widths for {len(row_order)} macros")
if macro_widths + channel_west + sum(gaps) > core_width + 1e-6:
    sys.exit(f"floorplan: the macro row does not fit in {core_width:.1f} um")

# Top edges sit 0.8 um above a multiple of 6.9 um, the offset at which the macros' pin escapes routed.
middle = microns(core.yMin() + core.yMax()) / 2
x = microns(core.xMin()) + channel_west
edges = [core.xMin()]
row_bottom, row_top = None, None
for name, gap in zip(row_order, gaps):
    inst = macros[name]
    master = inst.getMaster()
    width, height = microns(master.getWidth()), microns(master.getHeight())
    top = round((middle + height / 2 - 0.8) / 6.9) * 6.9 + 0.8
    inst.setOrient(orientation[master.getName()])
    inst.setLocation(dbu(grid(x, 0.005)), dbu(grid(top - height, 0.005)))
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    row_bottom = box.yMin() if row_bottom is None else min(row_bottom, box.yMin())
    row_top = box.yMax() if row_top is None else max(row_top, box.yMax())
    edges += [box.xMin(), box.xMax()]
    x += width + gap
edges.append(min(core.xMax(), edges[-1] + dbu(gap)))
channels = list(zip(edges[::2], edges[1::2]))

# KEEP-OUTS
# Every channel is blocked for placement over the height of the row and its halos, so its tracks stay
# free for the macros' pins and the signals that cross the row. The short row pieces that the halos
# leave in a channel are blocked with it.
halo = dbu(number("macro_halo"))
for left, right in channels:
    odb.dbBlockage_create(block, left, row_bottom - halo, right, row_top + halo)
for inst in macros.values():
    box = inst.getBBox()
    odb.dbBlockage_create(block, box.xMin(), box.yMin() - halo, box.xMax(), box.yMin())
    odb.dbBlockage_create(block, box.xMin(), box.yMax(), box.xMax(), box.yMax() + halo)

# ROWS AND TAPS
# A channel holds no cell, so its row pieces are removed: left in, they would get fill on wells with no
# tap. The exception is the window of eight rows at the middle of the macro row in the west channel,
# where flow/clock_trunk.py puts the root clock multiplexer, its band drivers and their taps; it
# computes the same window. The taps that land in a channel are removed.
design.evalTclString(f"cut_rows -halo_width_x 0 -halo_width_y {number('macro_halo')}")
row_height = dbu(number("row_height"))
window_bottom = (row_bottom + row_top) // 2 - 4 * row_height
window_top = (row_bottom + row_top) // 2 + 4 * row_height
west_left, west_right = channels[0]
removed = 0
for row in list(block.getRows()):
    box = row.getBBox()
    in_window = west_left <= box.xMin() and box.xMax() <= west_right and window_bottom <= box.yMin() \
        and box.yMax() <= window_top
    if in_window:
        continue
    if any(left <= box.xMin() and box.xMax() <= right and row_bottom - halo <= box.yMin() and box.yMax() <= row_top + halo
           for left, right in channels):
        odb.dbRow_destroy(row)
        removed += 1
# The GCells that hold a macro's top and bottom edges have next to no vertical capacity, and global
# routing overflowed where the first row beyond the keep-out began inside one of them. Such row pieces
# are removed over every macro, whatever the row grid and the 6.9 um GCell grid make of the keep-out.
gcell = dbu(6.9)
edge_rows = 0
for row in list(block.getRows()):
    box = row.getBBox()
    for inst in macros.values():
        edge = inst.getBBox()
        if box.xMax() <= edge.xMin() or edge.xMax() <= box.xMin():
            continue
        line_above = -(-edge.yMax() // gcell) * gcell
        line_below = edge.yMin() // gcell * gcell
        if edge.yMax() <= box.yMin() < line_above or line_below < box.yMax() <= edge.yMin():
            odb.dbRow_destroy(row)
            edge_rows += 1
            break
design.evalTclString(f"tapcell -distance {number('tap_distance')} -tapcell_master {setting('tap_cell')}")
keep_outs = [blockage.getBBox() for blockage in block.getBlockages()]
for inst in list(block.getInsts()):
    if inst.getMaster().getName() != setting("tap_cell"):
        continue
    box = inst.getBBox()
    if any(box.xMin() < keep_out.xMax() and keep_out.xMin() < box.xMax() and box.yMin() < keep_out.yMax()
           and keep_out.yMin() < box.yMax() for keep_out in keep_outs):
        odb.dbInst_destroy(inst)

# PINS
die_width, die_height = microns(die.dx()), microns(die.dy())
horizontal = setting("pin_layer_horizontal")
vertical = setting("pin_layer_vertical")


def ports(pattern):
    found = [bterm.getName() for bterm in block.getBTerms() if re.fullmatch(pattern, bterm.getName())]
    return sorted(found, key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])


def place(name, layer, x, y):
    size = "{0.28 2.0}" if layer == vertical else "{2.0 0.30}"
    design.evalTclString(
        f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} -pin_size {size} -force_to_die_boundary")


def spread(names, start, end):
    step = (end - start) / max(len(names), 1)
    return [(name, start + step * (index + 0.5)) for index, name in enumerate(names)]


placed = set()

# West: the clock and core reset at mid-height, beside the clock root, AXI below it towards the south
# band that holds the slave, scan above.
west_middle = die_height / 2
place("core_clk", horizontal, 0, west_middle)
place("core_rst_n", horizontal, 0, west_middle + 8)
axi = ports(r"axi_clk|axi_rst_n") + ports(r"axi_(aw|w|b|ar|r)\w*(\[\d+\])?") + ["irq"]
for name, y in spread(axi, microns(core.yMin()), west_middle - 10):
    place(name, horizontal, 0, y)
scan = ports(r"scan_clk|scan_en|test_mode") + ports(r"scan_in\[\d+\]") + ports(r"scan_out\[\d+\]")
for name, y in spread(scan, west_middle + 20, west_middle + 20 + 6 * len(scan)):
    place(name, horizontal, 0, y)
placed.update(["core_clk", "core_rst_n"], axi, scan)

# North: the tap port above the fit, which sits over the matrix and the estimates.
over = setting("north_pins_over").split()
north_left = min(microns(macros[name].getBBox().xMin()) for name in over)
north_right = max(microns(macros[name].getBBox().xMax()) for name in over)
taps = ports(r"tap_weight\[\d+\]") + ["tap_load"]
for name, x in spread(taps, north_left, north_right):
    place(name, vertical, x, die_height)
placed.update(taps)

# South: each lane group under its PHY, the lane clock in the middle of the group.
span = number("lane_span")
for lane in range(4):
    data = ports(rf"lane_data{lane}\[\d+\]")
    group = data[:10] + [f"lane_clk{lane}", f"lane_rst_n{lane}"] + data[10:]
    pitch = 2.76
    centre = (2 * lane + 1) * die_width / 8
    if pitch * (len(group) - 1) > span:
        sys.exit(f"floorplan: lane group {lane} does not fit in {span} um")
    for index, name in enumerate(group):
        place(name, vertical, centre + pitch * (index - (len(group) - 1) / 2), 0)
    placed.update(group)

unplaced = sorted(bterm.getName() for bterm in block.getBTerms() if bterm.getName() not in placed)
if unplaced:
    sys.exit(f"floorplan: no side for {' '.join(unplaced)}")

design.writeDb(f"{build}/2_floorplan.odb")
print(f"floorplan: channels {' '.join(f'{gap:g}' for gap in gaps)} um, row from {microns(row_bottom):.2f} to {microns(row_top):.2f} um, "
      f"{removed} row pieces removed from the channels, {edge_rows} in the GCells at the macros' edges")
