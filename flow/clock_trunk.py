import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import clock_parity  # noqa: E402

build = os.environ["FLOW_BUILD"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/4_place.odb")
design.evalTclString("source flow/settings.tcl")
block = design.getBlock()
database = block.getDataBase()
if design.evalTclString("set clock_trunk") != "1":
    print("clock_trunk: off, the stock tree is built from the placed database")
    sys.exit(0)


def setting(name):
    return design.evalTclString(f"set {name}")


def dbu(microns):
    return int(round(microns * block.getDbUnitsPerMicron()))


def microns(value):
    return value / block.getDbUnitsPerMicron()


def master(name):
    found = database.findMaster(name)
    if found is None:
        sys.exit(f"clock_trunk: no master {name}")
    return found


def instance(name):
    found = block.findInst(name)
    if found is None:
        sys.exit(f"clock_trunk: no instance {name}")
    return found


def output_net(inst, pin):
    net = inst.findITerm(pin).getNet()
    if net is None:
        sys.exit(f"clock_trunk: {inst.getName()}/{pin} drives no net")
    return net


def pin_centre(iterm):
    box = iterm.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


# Net names must differ from instance names, or the written Verilog does not parse.
def new_net(name):
    net = odb.dbNet_create(block, name)
    net.setSigType("CLOCK")
    return net


# Rows give each location its orientation and site grid, so a cell set by hand is legal as placed.
rows = list(block.getRows())


def put(inst, x, y, status):
    row = min(rows, key=lambda row: (not row.getBBox().xMin() <= x < row.getBBox().xMax(), abs(row.getOrigin()[1] - y)))
    site = row.getSite().getWidth()
    origin_x, origin_y = row.getOrigin()
    x = origin_x + max(0, (x - origin_x) // site) * site
    inst.setOrient(row.getOrient())
    inst.setLocation(x, origin_y)
    inst.setPlacementStatus(status)
    return inst


def add(master_name, name, x, y, status="PLACED"):
    return put(odb.dbInst_create(block, master(master_name), name), x, y, status)


# ROOT AND SINKS
band_driver = setting("clock_band_driver")
root = instance("u_core_clock_mux.multiplexer")
root_net = output_net(root, "X")
gates = []
sinks = []
for iterm in list(root_net.getITerms()):
    if iterm.isOutputSignal():
        continue
    if iterm.getInst().getMaster().getName().startswith("sky130_fd_sc_hd__sdlclkp"):
        gates.append(iterm.getInst())
    else:
        sinks.append(iterm)

# BANDS AND TAP POINTS
# Each band gets its taps at the centres of equal spans along its middle line.
core = block.getCoreArea()
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
row_bottom = min(inst.getBBox().yMin() for inst in macros)
row_top = max(inst.getBBox().yMax() for inst in macros)
row_middle = (row_bottom + row_top) // 2
taps = int(setting("clock_taps"))
span = core.dx() / taps
tap_x = [int(core.xMin() + (k + 0.5) * span) for k in range(taps)]
bands = {
    "north": (row_top + core.yMax()) // 2,
    "south": (core.yMin() + row_bottom) // 2,
}
centre_x = (core.xMin() + core.xMax()) // 2


def slot(x, y):
    band = "north" if y > row_middle else "south"
    return band, min(range(taps), key=lambda k: abs(tap_x[k] - x))


# ROOT MUX IN THE WEST CHANNEL
# The channel is a placement blockage, which the placement check holds against fixed cells too, so a
# window of eight rows is cut out of it for the mux, its two band drivers and a well tap beside each.
channel_x = core.xMin() + dbu(4.0)
row_height = dbu(float(setting("row_height")))
window_bottom = row_middle - 4 * row_height
window_top = row_middle + 4 * row_height
for blockage in list(block.getBlockages()):
    box = blockage.getBBox()
    left, bottom, right, top = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    if left <= channel_x < right and bottom < window_bottom and window_top < top:
        odb.dbBlockage_destroy(blockage)
        odb.dbBlockage_create(block, left, bottom, right, window_bottom)
        odb.dbBlockage_create(block, left, window_top, right, top)
put(root, channel_x, row_middle, "FIRM")
add(setting("tap_cell"), "clock_root_tap", channel_x + dbu(12.0), row_middle, "FIRM")
drivers = {}
for band, offset in (("north", 2), ("south", -2)):
    y = row_middle + offset * row_height
    drivers[band] = add(band_driver, f"clock_trunk_{band}_root", channel_x, y, "FIRM")
    add(setting("tap_cell"), f"clock_trunk_{band}_root_tap", channel_x + dbu(12.0), y, "FIRM")
    drivers[band].findITerm("A").connect(root_net)

# Every row of the window gets well taps across the channel, so that the fill put there later sits on a
# tapped well: a tap every tap_distance at most, on sites that the mux and drivers leave free.
window_left, window_right = None, None
for blockage in block.getBlockages():
    box = blockage.getBBox()
    if box.xMin() <= channel_x < box.xMax() and box.yMax() == window_bottom:
        window_left, window_right = box.xMin(), box.xMax()
if window_left is None:
    sys.exit("clock_trunk: no channel blockage below the root window")
tap_master = master(setting("tap_cell"))
step = dbu(float(setting("tap_distance"))) // 2
window_taps = 0
for row in rows:
    origin_x, origin_y = row.getOrigin()
    if not (window_bottom <= origin_y and origin_y + row_height <= window_top) \
            or not row.getBBox().xMin() <= window_left < row.getBBox().xMax():
        continue
    taken = [(inst.getBBox().xMin(), inst.getBBox().xMax()) for inst in block.getInsts()
             if inst.isPlaced() and inst.getBBox().yMin() <= origin_y < inst.getBBox().yMax()
             and inst.getBBox().xMin() < window_right and window_left < inst.getBBox().xMax()]
    site = row.getSite().getWidth()
    row_right = min(window_right, row.getBBox().xMax())
    x = window_left
    while x + tap_master.getWidth() <= row_right:
        if any(left < x + tap_master.getWidth() and x < right for left, right in taken):
            x += site
            continue
        tap = odb.dbInst_create(block, tap_master, f"clock_root_window_tap_{window_taps}")
        tap.setOrient(row.getOrient())
        tap.setLocation(origin_x + max(0, (x - origin_x) // site) * site, origin_y)
        tap.setPlacementStatus("FIRM")
        taken.append((tap.getBBox().xMin(), tap.getBBox().xMax()))
        window_taps += 1
        x += step

# PIN AND WIRE LOADS
# Repeaters go where each stage of a chain drives the same load, counted as wire: the clock wire
# capacitance of flow/wire_rc.tcl, and each input pin as the length of wire with its capacitance.
def wire_capacitance():
    for line in open("flow/wire_rc.tcl"):
        fields = line.split()
        if fields[:2] == ["set_wire_rc", "-clock"]:
            return float(fields[fields.index("-capacitance") + 1])
    sys.exit("clock_trunk: no clock wire capacitance in flow/wire_rc.tcl")


def pin_capacitance(cell, pin):
    text = open(setting("lib_ss")).read()
    start = text.find(f'cell ("{cell}")')
    if start < 0:
        sys.exit(f"clock_trunk: no cell {cell} in the ss Liberty")
    start = text.find(f'pin ("{pin}")', start)
    match = re.search(r"capacitance\s*:\s*([0-9.eE+-]+)", text[start:])
    if start < 0 or match is None:
        sys.exit(f"clock_trunk: no capacitance on {cell}/{pin}")
    return float(match.group(1))


per_micron = wire_capacitance()


def as_wire(cell, pin="A"):
    return dbu(pin_capacitance(cell, pin) / per_micron)


# TRUNKS
# Each band driver runs a trunk up the west channel to the band's middle line and along it to the
# centre, where it drives the four spine drivers. From the band driver on, the clock is repeated by
# inverters: clock_trunk_repeaters on the trunk, the spine driver at the centre, a spine
# repeater and the tap, so that count must be odd for every gate, leaf buffer and sink to see an
# even count (checked below).
repeater = setting("clock_repeater")
inner_driver = setting("clock_inner_driver")
trunk_repeaters = int(setting("clock_trunk_repeaters"))
trunks = {}
for band, y in bands.items():
    source = drivers[band]
    rise = abs(y - source.getLocation()[1])
    length = rise + centre_x - channel_x
    centre_load = 2 * as_wire(repeater) + 2 * as_wire(inner_driver)
    stage = (length + trunk_repeaters * as_wire(repeater) + centre_load) / (trunk_repeaters + 1)
    places = []
    reach = 0
    for index in range(trunk_repeaters):
        reach += stage - as_wire(repeater)
        places.append(channel_x + int(reach) - rise)
    if places and places[0] < channel_x + dbu(60.0):
        sys.exit(f"clock_trunk: the first {band} trunk repeater falls in the west channel")
    for index, x in enumerate(places):
        net = new_net(f"clock_trunk_{band}_{index}")
        clock_parity.output_iterm(source).connect(net)
        source = add(repeater, f"clock_trunk_{band}_repeater_{index}", x, y)
        source.findITerm("A").connect(net)
    trunks[band] = new_net(f"clock_trunk_{band}_{trunk_repeaters}")
    clock_parity.output_iterm(source).connect(trunks[band])


def spine_part(band, k):
    side = "west" if tap_x[k] < centre_x else "east"
    inner = abs(k - (taps - 1) / 2) < taps / 4
    return band, side, "inner" if inner else "outer"


# LEAF CLUSTERS
# Pins are split at the median of the longer side of their box until each group has at most the
# given number and, for leaves, spans at most clock_leaf_diameter either way.
cluster_size = int(setting("clock_cluster_size"))
gate_cluster_size = int(setting("clock_gate_cluster_size"))
diameter = dbu(float(setting("clock_leaf_diameter")))
tap_fanout = int(setting("clock_tap_fanout"))


def clusters(members, size, where, diameter=None):
    xs = [where(member)[0] for member in members]
    ys = [where(member)[1] for member in members]
    wide = diameter is not None and len(members) > 1 and max(max(xs) - min(xs), max(ys) - min(ys)) > diameter
    if len(members) <= size and not wide:
        return [members]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(members, key=lambda member: where(member)[axis])
    groups = max(2, -(-len(ordered) // size))
    cut = (groups // 2) * len(ordered) // groups
    return clusters(ordered[:cut], size, where, diameter) + clusters(ordered[cut:], size, where, diameter)


def centroid(members, where=pin_centre):
    points = [where(member) for member in members]
    return sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points)


def inst_centre(iterm):
    box = iterm.getInst().getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


# REGISTER LEAVES
# Every leaf driver's clock input is listed by tap slot, and the taps are made once all are in.
leaf_buffer = setting("clock_leaf_buffer")
leaves = 0
leaf_inputs = {}
registers = {}
macro_pins = []
for iterm in sinks:
    if iterm.getInst().getMaster().isBlock():
        macro_pins.append(iterm)
    else:
        registers.setdefault(slot(*pin_centre(iterm)), []).append(iterm)
for (band, k), members in sorted(registers.items()):
    for group in clusters(members, cluster_size, pin_centre, diameter):
        leaf = add(leaf_buffer, f"clock_leaf_{band}_{k}_{leaves}", *centroid(group))
        net = new_net(f"clock_leaf_{band}_{k}_{leaves}_net")
        leaf.findITerm("X").connect(net)
        for iterm in group:
            iterm.disconnect()
            iterm.connect(net)
        leaf_inputs.setdefault((band, k), []).append(leaf.findITerm("A"))
        leaves += 1

# MACRO LEAVES
# Each SRAM clock pin gets a leaf buffer of its own in the band that its pin edge faces. It is a
# smaller one, because with a single pin on it a clkbuf_8 made the macro pins the earliest sinks.
for iterm in macro_pins:
    box = iterm.getInst().getBBox()
    x, y = pin_centre(iterm)
    x = min(max(x, box.xMin() + dbu(5.0)), box.xMax() - dbu(5.0))
    y = box.yMax() + dbu(8.0) if y > (box.yMin() + box.yMax()) // 2 else box.yMin() - dbu(8.0)
    band, k = slot(x, y)
    leaf = add(setting("clock_macro_leaf_buffer"), f"clock_leaf_{band}_{k}_{leaves}", x, y)
    net = new_net(f"clock_leaf_{band}_{k}_{leaves}_net")
    leaf.findITerm("X").connect(net)
    iterm.disconnect()
    iterm.connect(net)
    leaf_inputs.setdefault((band, k), []).append(leaf.findITerm("A"))
    leaves += 1

# GATES AS LEAF DRIVERS
# A clock gate is cloned for every cluster of its registers, and each copy sits at its cluster, so
# gating takes the place of the leaf buffer and adds no level.
clones = 0
for gate in gates:
    gated_net = output_net(gate, "GCLK")
    gated = {}
    for iterm in list(gated_net.getITerms()):
        if not iterm.isOutputSignal():
            gated.setdefault(slot(*pin_centre(iterm)), []).append(iterm)
    inputs = {pin: gate.findITerm(pin).getNet() for pin in ("GATE", "SCE")}
    gate.findITerm("CLK").disconnect()
    first = True
    for (band, k), members in sorted(gated.items()):
        for group in clusters(members, gate_cluster_size, pin_centre, diameter):
            if first:
                clone = gate
                first = False
            else:
                clone = odb.dbInst_create(block, gate.getMaster(), f"{gate.getName()}_{band}_{k}_{clones}")
                for pin, source in inputs.items():
                    clone.findITerm(pin).connect(source)
                net = new_net(f"{gated_net.getName()}_{band}_{k}_{clones}")
                clone.findITerm("GCLK").connect(net)
                for iterm in group:
                    iterm.disconnect()
                    iterm.connect(net)
                clones += 1
            put(clone, *centroid(group), "PLACED")
            leaf_inputs.setdefault((band, k), []).append(clone.findITerm("CLK"))

# TAPS
# The leaf drivers on each spine are split into groups of at most clock_tap_fanout, and each group's
# tap sits on the spine at the group's centre line. One tap for a whole slot of the channelizer
# (45 leaf drivers) passed 0.63 ns of slew at the clock tree stage, and a slot of its own for a lone
# leaf driver made the earliest sink.
by_spine = {}
for (band, k), inputs in leaf_inputs.items():
    by_spine.setdefault(spine_part(band, k), []).extend(inputs)
tap_driver = setting("clock_tap_driver")
tap_inputs = {}
tap_count = 0
for (band, side, part), inputs in sorted(by_spine.items()):
    for group in clusters(inputs, tap_fanout, inst_centre):
        x = centroid(group, inst_centre)[0]
        tap = add(tap_driver, f"clock_tap_{band}_{side}_{part}_{tap_count}", x, bands[band])
        net = new_net(f"clock_tap_{band}_{side}_{part}_{tap_count}_net")
        clock_parity.output_iterm(tap).connect(net)
        for iterm in group:
            iterm.connect(net)
        tap_inputs.setdefault((band, side, part), []).append(tap.findITerm("A"))
        tap_count += 1

# SPINES
# The taps of each spine are split along it into runs of at most clock_spine_fanout, and each run has
# a repeater at its centre. The repeaters of a spine hang on one feed from its driver at the centre.
# One repeater for the channelizer's inner spine (26 taps) took 0.64 ns with 0.66 ns of slew.
# A run of a single tap has its repeater halfway back to the spine's start, so that it drives a
# stretch of spine rather than sitting right in front of the tap.
spine_fanout = int(setting("clock_spine_fanout"))
boundary = {"west": int(core.xMin() + (taps // 4) * span), "east": int(core.xMin() + (taps - taps // 4) * span)}
spine_repeaters = 0
for (band, side, part), inputs in sorted(tap_inputs.items()):
    driver = add(inner_driver if part == "inner" else repeater, f"clock_spine_{band}_{side}_{part}_driver", centre_x, bands[band])
    driver.findITerm("A").connect(trunks[band])
    feed = new_net(f"clock_spine_{band}_{side}_{part}_feed")
    clock_parity.output_iterm(driver).connect(feed)
    start = boundary[side] if part == "outer" else centre_x
    for run in clusters(inputs, spine_fanout, inst_centre):
        x = centroid(run, inst_centre)[0]
        if len(run) == 1:
            x = (x + start) // 2
        second = add(repeater, f"clock_spine_{band}_{side}_{part}_repeater_{spine_repeaters}", x, bands[band])
        second.findITerm("A").connect(feed)
        spine = new_net(f"clock_spine_{band}_{side}_{part}_{spine_repeaters}")
        clock_parity.output_iterm(second).connect(spine)
        for iterm in run:
            iterm.connect(spine)
        spine_repeaters += 1

# PARITY
# An odd count of inverters would hand the latch-based gates and every register an inverted clock.
failures = clock_parity.check(block)
for failure in failures:
    print(f"clock_trunk: FAIL {failure}")
if failures:
    sys.exit(1)

# OTHER CLOCKS
# The AXI and lane clocks keep a stock tree from their own root muxes. The tree builder cannot find a
# net named after a bus bit (lane_clock[0]), so such a root net takes its mux's name.
other_nets = []
for name in ("u_axi_clock_mux.multiplexer", "u_lane0_clock_mux.multiplexer", "u_lane1_clock_mux.multiplexer",
             "u_lane2_clock_mux.multiplexer", "u_lane3_clock_mux.multiplexer"):
    net = output_net(instance(name), "X")
    if "[" in net.getName():
        net.rename(name.replace(".multiplexer", ".clock"))
    other_nets.append(net.getName())

wires = [net.getName() for net in block.getNets() if net.getName().startswith(("clock_trunk_", "clock_spine_"))]
with open(f"{build}/reports/trunk_wires.txt", "w") as listing:
    listing.write("\n".join(sorted(wires)) + "\n")
with open(f"{build}/reports/trunk_nets.txt", "w") as listing:
    listing.write("\n".join(other_nets) + "\n")
counts = {band: sum(len(m) for (b, _), m in registers.items() if b == band) for band in bands}
print(f"clock_trunk: {spine_repeaters} spine repeaters, {tap_count} taps, {leaves} leaf buffers, {len(gates)} gates in {len(gates) + clones} copies, "
      f"{window_taps} window taps, registers north {counts['north']} south {counts['south']}, "
      f"trunk repeaters at x = {', '.join(f'{microns(x):.0f}' for x in places)} um")
design.writeDb(f"{build}/5_1_trunk.odb")
