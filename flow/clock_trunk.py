import os
import sys

import odb
from openroad import Design, Tech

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
buffer = setting("clock_root_buffer")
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
# Each band gets taps at the centres of eight equal spans. The tap drivers hang on a spine that is fed
# at the band's centre, so every tap sits behind the same number of stages and within 2.3 mm of wire.
core = block.getCoreArea()
macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
row_bottom = min(box.yMin() for box in macros)
row_top = max(box.yMax() for box in macros)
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
    drivers[band] = add(buffer, f"clock_trunk_{band}_root", channel_x, y, "FIRM")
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

# TRUNKS
# Each band driver runs a met3 trunk to the band's centre, where the spine drivers sit. Each half of a
# band has two spines from the centre, one to its inner taps and one to its outer taps: one spine
# driver for the whole west half carried 0.50 pF (0.44 pF of wire and ten clock pins) and passed
# 0.83 ns of slew on at ss in r20 (limit 0.75). A driver of its own for the outer quarter, on the
# trunk where it passes, came out about 1 ns ahead of the rest and took 889 balance buffers at the
# clock tree stage (trial on r20's placement, runs/r21_closure.rst), so every spine starts at the
# centre and the inner ones are only shorter.
spines = {}
quarter = taps // 4


def segment(k):
    side = "west" if tap_x[k] < centre_x else "east"
    inner = abs(k - (taps - 1) / 2) < quarter
    return f"{side}_inner" if inner else f"{side}_outer"


for band, y in bands.items():
    trunk = new_net(f"clock_trunk_{band}")
    drivers[band].findITerm("X").connect(trunk)
    for side in sorted({segment(k) for k in range(taps)}):
        spine_driver = add(buffer, f"clock_spine_{band}_{side}", centre_x, y)
        spine_driver.findITerm("A").connect(trunk)
        spine = new_net(f"clock_spine_{band}_{side}_net")
        spine_driver.findITerm("X").connect(spine)
        spines[band, side] = spine

# TAPS FOR THE FREE SINKS
groups = {}
for iterm in sinks:
    groups.setdefault(slot(*pin_centre(iterm)), []).append(iterm)
tap_nets = []
for (band, k), members in sorted(groups.items()):
    side = segment(k)
    driver = add(buffer, f"clock_tap_{band}_{k}", tap_x[k], bands[band])
    driver.findITerm("A").connect(spines[band, side])
    net = new_net(f"clock_tap_{band}_{k}_net")
    driver.findITerm("X").connect(net)
    for iterm in members:
        iterm.disconnect()
        iterm.connect(net)
    tap_nets.append(net.getName())

# GATES AS RIB DRIVERS
# Each clock gate is cloned once for every tap point that its registers fall to, and each copy sits at
# the tap on the spine, so gating takes the place of the tap buffer and adds no level.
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
        side = segment(k)
        if first:
            clone, net = gate, gated_net
            first = False
        else:
            clone = odb.dbInst_create(block, gate.getMaster(), f"{gate.getName()}_{band}_{k}")
            for pin, source in inputs.items():
                clone.findITerm(pin).connect(source)
            net = new_net(f"{gated_net.getName()}_{band}_{k}")
            clone.findITerm("GCLK").connect(net)
            for iterm in members:
                iterm.disconnect()
                iterm.connect(net)
        put(clone, tap_x[k], bands[band], "PLACED")
        clone.findITerm("CLK").connect(spines[band, side])
        tap_nets.append(net.getName())

# OTHER CLOCKS
# The AXI and lane clocks keep a stock tree from their own root muxes. The tree builder cannot find a
# net named after a bus bit (lane_clock[0]), so such a root net takes its mux's name.
for name in ("u_axi_clock_mux.multiplexer", "u_lane0_clock_mux.multiplexer", "u_lane1_clock_mux.multiplexer",
             "u_lane2_clock_mux.multiplexer", "u_lane3_clock_mux.multiplexer"):
    net = output_net(instance(name), "X")
    if "[" in net.getName():
        net.rename(name.replace(".multiplexer", ".clock"))
    tap_nets.append(net.getName())

wires = [net.getName() for net in block.getNets() if net.getName().startswith(("clock_trunk_", "clock_spine_"))]
with open(f"{build}/reports/trunk_wires.txt", "w") as listing:
    listing.write("\n".join(sorted(wires)) + "\n")
with open(f"{build}/reports/trunk_nets.txt", "w") as listing:
    listing.write("\n".join(tap_nets) + "\n")
counts = {band: sum(len(m) for (b, _), m in groups.items() if b == band) for band in bands}
print(f"clock_trunk: {len(tap_nets) - 5} tap nets, {len(gates)} gates, {window_taps} window taps, free sinks north {counts['north']} south {counts['south']}")
design.writeDb(f"{build}/5_1_trunk.odb")
