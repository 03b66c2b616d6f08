import os
import re
import sys

import odb
from openroad import Design, Tech

if len(sys.argv) != 2:
    sys.exit("usage: openroad -python scripts/check_floorplan.py DATABASE.odb")

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
design.evalTclString("source flow/settings.tcl")
block = design.getBlock()
scale = block.getDbUnitsPerMicron()
failures = []
notes = []


def setting(name):
    return design.evalTclString(f"set {name}")


def number(name):
    return float(setting(name))


def check(condition, message):
    if not condition:
        failures.append(message)


def microns(value):
    return value / scale


core = block.getCoreArea()
die = block.getDieArea()
core_width, core_height = microns(core.dx()), microns(core.dy())
row_height = number("row_height")

# MACRO ROW
row_order = setting("macro_row").split()
orient_words = setting("macro_orient").split()
orientation = dict(zip(orient_words[::2], orient_words[1::2]))
macros = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        for name in row_order:
            if re.search(rf"(^|[._]){name}([._]|$)", inst.getName()):
                macros[name] = inst
check(sorted(macros) == sorted(row_order), f"macros found for {sorted(macros)}, expected {row_order}")
placed = [macros[name] for name in row_order if name in macros]
for name, inst in macros.items():
    wanted = orientation[inst.getMaster().getName()]
    check(inst.getOrient() == wanted, f"{name} ({inst.getName()}) is {inst.getOrient()}, expected {wanted}")
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED"), f"{name} is {inst.getPlacementStatus()}, not fixed")
lefts = [inst.getBBox().xMin() for inst in placed]
check(lefts == sorted(lefts), "macros are not in the row order " + " ".join(row_order))
middle = (core.yMin() + core.yMax()) / 2
for name, inst in macros.items():
    box = inst.getBBox()
    check(box.yMin() < middle < box.yMax(), f"{name} does not straddle the middle of the core")

# CHANNELS AND KEEP-OUTS
if len(placed) == len(row_order):
    edges = [core.xMin()] + [edge for inst in placed for edge in (inst.getBBox().xMin(), inst.getBBox().xMax())] + [core.xMax()]
    channels = [(edges[index], edges[index + 1]) for index in range(0, len(edges), 2)]
    widths = [microns(right - left) for left, right in channels]
    check(abs(widths[0] - number("channel_west")) < 0.01, f"west channel is {widths[0]:.2f} um, expected {number('channel_west')}")
    inner = widths[1:-1]
    wanted = [float(width) for width in setting("channel_widths").split()]
    for index, (width, expected) in enumerate(zip(inner, wanted[:-1])):
        check(abs(width - expected) < 0.02,
              f"channel east of {row_order[index]} is {width:.2f} um, expected {expected:g}")
    check(widths[-1] >= wanted[-1] - 0.01, f"east channel is {widths[-1]:.2f} um, expected {wanted[-1]:g} at least")
    row_bottom = min(inst.getBBox().yMin() for inst in placed)
    row_top = max(inst.getBBox().yMax() for inst in placed)
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]
    east_width = min(channels[-1][1] - channels[-1][0], min(right - left for left, right in channels[1:-1]))
    keep_outs = [(left, row_bottom, right, row_top) for left, right in channels[:-1]]
    keep_outs.append((channels[-1][0], row_bottom, channels[-1][0] + east_width, row_top))
    # From the clock tree stage on, the west channel has a window of at most eight rows at mid-height
    # for the root clock multiplexer, its band drivers and their taps; the rest stays blocked.
    windows = []
    for index, (left, bottom, right, top) in enumerate(keep_outs):
        spans = sorted((max(box.yMin(), bottom), min(box.yMax(), top)) for box in blockages
                       if box.xMin() <= left and box.xMax() >= right and box.yMax() > bottom and box.yMin() < top)
        gaps, reach = [], bottom
        for low, high in spans:
            if low > reach:
                gaps.append((reach, low))
            reach = max(reach, high)
        if reach < top:
            gaps.append((reach, top))
        window = (index == 0 and len(gaps) == 1 and gaps[0][1] - gaps[0][0] <= 8 * row_height * scale + 1
                  and gaps[0][0] < middle < gaps[0][1])
        if window:
            windows.append((left, gaps[0][0], right, gaps[0][1]))
            notes.append(f"root clock window of {microns(gaps[0][1] - gaps[0][0]):.2f} um in the west channel")
        else:
            check(not gaps, f"channel {microns(left):.1f}..{microns(right):.1f} um has no placement blockage over the row")
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        # Centres, because a globally placed cell may still overlap a keep-out's edge.
        box = inst.getBBox()
        x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        if any(left < x < right and bottom < y < top for left, bottom, right, top in keep_outs) \
                and not any(left < x < right and bottom < y < top for left, bottom, right, top in windows):
            intruders.append(inst.getName())
    # Global placement may leave a few cells in a keep-out, which legalization then moves out.
    sites = [row.getSite().getWidth() for row in block.getRows()][:1] or [1]
    origin = min(row.getOrigin()[0] for row in block.getRows())
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    legal = all((inst.getLocation()[0] - origin) % sites[0] == 0 for inst in cells)
    if legal:
        check(not intruders, f"{len(intruders)} cells in the channels, first {intruders[:3]}")
    elif intruders:
        notes.append(f"{len(intruders)} cells of this global placement lie in the channels until legalization")

# OUTLINE AND UTILIZATION
aspect = number("core_aspect")
check(abs(core_height - core_width / aspect) <= row_height, f"core {core_width:.1f} x {core_height:.1f} um is not {aspect:g}:1")
# Fill and decap cells of the finished layout are no part of the design's area.
fill = set(setting("fill_cells").split()) | {"sky130_fd_sc_hd__fill_4", "sky130_fd_sc_hd__fill_8"}
cell_area = sum(microns(inst.getMaster().getWidth()) * microns(inst.getMaster().getHeight())
                for inst in block.getInsts()
                if not inst.getMaster().isBlock() and inst.getMaster().getName() not in fill)
macro_area = sum(microns(inst.getBBox().getDX()) * microns(inst.getBBox().getDY()) for inst in macros.values())
utilization = (cell_area + macro_area) / (core_width * core_height)
row_tight = (sum(microns(inst.getBBox().getDX()) for inst in macros.values()) + number("channel_west")
             + sum(float(width) for width in setting("channel_widths").split()))
target = number("core_utilization")
if core_width > row_tight + 2:
    check(abs(utilization - target) <= 0.02, f"utilization {100 * utilization:.1f}% is off the {100 * target:.0f}% target")
else:
    check(utilization <= target + 0.02, f"utilization {100 * utilization:.1f}% is over the {100 * target:.0f}% target")
    notes.append(f"the macro row sets the width, so utilization is {100 * utilization:.1f}% against {100 * target:.0f}%")

# PINS
die_width, die_height = microns(die.dx()), microns(die.dy())
vertical, horizontal = setting("pin_layer_vertical"), setting("pin_layer_horizontal")


def pin_box(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            return box
    return None


def side(box):
    x, y = microns(box.xMin() + box.xMax()) / 2, microns(box.yMin() + box.yMax()) / 2
    distances = {"west": x, "east": die_width - x, "south": y, "north": die_height - y}
    return min(distances, key=distances.get), x, y


over = setting("north_pins_over").split()
north_left = min((microns(macros[name].getBBox().xMin()) for name in over if name in macros), default=0)
north_right = max((microns(macros[name].getBBox().xMax()) for name in over if name in macros), default=die_width)
lane_pins = {lane: [] for lane in range(4)}
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    box = pin_box(bterm)
    if box is None:
        failures.append(f"pin {name} is not placed")
        continue
    edge, x, y = side(box)
    layer = box.getTechLayer().getName()
    lane = re.fullmatch(r"lane_(?:clk|rst_n|data)(\d)(\[\d+\])?", name)
    if lane:
        check(edge == "south", f"pin {name} is on the {edge} edge, expected south")
        lane_pins[int(lane.group(1))].append(x)
        expected_layer = vertical
    elif name.startswith("tap_"):
        check(edge == "north", f"pin {name} is on the {edge} edge, expected north")
        check(north_left - 1 <= x <= north_right + 1, f"pin {name} at x {x:.1f} um is not above the fit")
        expected_layer = vertical
    else:
        check(edge == "west", f"pin {name} is on the {edge} edge, expected west")
        expected_layer = horizontal
    check(layer == expected_layer, f"pin {name} is on {layer}, expected {expected_layer}")
span = number("lane_span")
for lane, xs in lane_pins.items():
    if not xs:
        failures.append(f"lane group {lane} has no pins")
        continue
    centre = (2 * lane + 1) * die_width / 8
    check(max(xs) - min(xs) <= span, f"lane group {lane} spans {max(xs) - min(xs):.1f} um")
    check(abs((max(xs) + min(xs)) / 2 - centre) <= 2, f"lane group {lane} is centred at {(max(xs) + min(xs)) / 2:.1f} um, expected {centre:.1f}")

# ROUTING LAYERS
signal_layers = setting("signal_layers")
check(signal_layers == "met1-met4", f"signal layers are {signal_layers}, expected met1-met4")
top_signal = block.getTech().findLayer(signal_layers.split("-")[1]).getRoutingLevel()
high = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while True:
        opcode = decoder.next()
        if opcode == decoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None and layer.getRoutingLevel() > top_signal:
            high.append(net.getName())
            break
check(not high, f"{len(high)} signal nets route above {signal_layers.split('-')[1]}, first {high[:3]}")

# SCAN
words = setting("scan_twins").split()
plain_flops, scan_flops = set(words[::2]), set(words[1::2])
scan_enable = block.findBTerm("scan_en")
scan_enable = scan_enable.getNet() if scan_enable else None
listing = os.path.join(os.path.dirname(sys.argv[1]), "synchronizers.txt")
if not os.path.exists(listing):
    sys.exit(f"check_floorplan: FAIL no synchronizer list at {listing}")
with open(listing) as lines:
    synchronizers = {line.strip().split("/", 1)[1] for line in lines if "/" in line}


def scan_source(inst):
    return source_of(inst.findITerm("SCD").getNet())


def source_of(net):
    # The cell or port that drives a net, through any buffers that repair added.
    for _ in range(500):
        if net is None:
            return None
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return net.getBTerms()[0] if net.getBTerms() else None
        driver = drivers[0].getInst()
        if not re.search(r"__(buf|clkbuf)_\d+$", driver.getMaster().getName()):
            return driver
        net = driver.findITerm("A").getNet()
    return None


counts = {"scan": 0, "plain": 0}
bad_enable, stitched = [], 0
for inst in block.getInsts():
    family = re.sub(r"_\d+$", "", inst.getMaster().getName())
    if family in scan_flops:
        counts["scan"] += 1
        enable = source_of(inst.findITerm("SCE").getNet())
        if enable is None or scan_enable is None or enable.getName() != "scan_en":
            bad_enable.append(inst.getName())
        source = scan_source(inst)
        if source is None or source.getName() != inst.getName():
            stitched += 1
        if inst.getName().replace("\\", "") in synchronizers:
            failures.append(f"synchronizer flop {inst.getName()} is a scan flop")
    elif family in plain_flops:
        counts["plain"] += 1
        if inst.getName().replace("\\", "") not in synchronizers:
            failures.append(f"flop {inst.getName()} is not a scan flop")
check(counts["scan"] > 0, "the design has no scan flops")
check(not bad_enable, f"{len(bad_enable)} scan flops have SCE off scan_en, first {bad_enable[:3]}")
if stitched:
    notes.append(f"{stitched} scan flops are stitched; chain order is not traced here")
else:
    notes.append("chains are not stitched yet: every scan flop shifts its own output")
notes.append(f"{counts['scan']} scan flops, {counts['plain']} plain flops left for the synchronizers")

# VERDICT
print(f"check_floorplan: core {core_width:.2f} x {core_height:.2f} um, utilization {100 * utilization:.1f}%")
for note in notes:
    print(f"check_floorplan: note: {note}")
for failure in failures:
    print(f"check_floorplan: FAIL {failure}")
if failures:
    sys.exit(1)
print("check_floorplan: pass")
