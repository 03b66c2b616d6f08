import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
libs = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref")

# UNITS
# A cell belongs to the first unit whose pattern matches its flattened instance name. Synthesis names
# its gates by number, so those take the unit of their neighbours below.
units = [
    ("lane receive", "#1f77b4", r"u_lane_rx\d"),
    ("deskew", "#17becf", r"u_deskew"),
    ("capture", "#2ca02c", r"u_capture|u_unpack"),
    ("polyphase filter", "#bcbd22", r"u_channelizer\.(?!transform)"),
    ("FFT", "#ff7f0e", r"u_channelizer\.transform"),
    ("bin update", "#9467bd", r"u_bin_update\."),
    ("fit", "#d62728", r"u_fit\."),
    ("registers and AXI", "#e377c2", r"u_regs|u_axi_slave|axi_"),
    ("sequencer and SRAM ports", "#8c564b", r"u_sequencer|u_bank\d|u_refbins|u_estimates|u_matrix|u_\w+_reset_sync"),
]
clock_pattern = re.compile(r"clock_|clkbuf_|clkload|u_\w+_clock_(mux|gate)")
physical_pattern = re.compile(r"sky130_fd_sc_hd__(fill|decap|tap|diode)")
trunk_pattern = re.compile(r"clock_(trunk|spine|tap)_")

# MASTER SIZES
sizes = {}
lefs = [f"{libs}/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef"]
lefs += [f"{libs}/sky130_sram_macros/lef/{name}.lef" for name in ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8")]
for lef in lefs:
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
            macro = None

# DEF
cells = {}
nets = defaultdict(list)
clock_nets = set()
trunk_wires = []
section = None
net = None
statement = ""
for line in open(definition):
    words = line.split()
    if not words:
        continue
    if words[0] == "UNITS":
        scale = float(words[3])
    elif words[0] == "DIEAREA":
        die = [float(value) / scale for value in words[2:4] + words[6:8]]
    elif words[0] in ("COMPONENTS", "NETS"):
        section = words[0]
    elif words[0] == "END" and words[1:2] == [section]:
        section = None
    elif section == "COMPONENTS":
        statement += " " + line.strip()
        if statement.endswith(";"):
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if match:
                name, master, x, y, orient = match.groups()
                cells[name.replace("\\", "")] = (master, float(x) / scale, float(y) / scale, orient)
            statement = ""
    elif section == "NETS":
        if words[0] == "-":
            net = words[1].replace("\\", "")
            trunk = trunk_pattern.match(net) is not None
            connections = True
        if connections:
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", line.split(" + ")[0]):
                if instance != "PIN":
                    nets[net].append(instance.replace("\\", ""))
            connections = " + " not in line and not line.strip().startswith("+")
        if "USE CLOCK" in line:
            clock_nets.add(net)
        if trunk:
            layer = re.search(r"(?:ROUTED|NEW) (met\d)", line)
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", line)
            if layer and len(points) >= 2:
                (x0, y0), (x1, y1) = points[0], points[1]
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                trunk_wires.append([float(value) / scale for value in (x0, y0, x1, y1)])

# LABELS
label = {}
for name, (master, x, y, orient) in cells.items():
    if physical_pattern.match(master) or master.startswith("sky130_sram"):
        continue
    if clock_pattern.match(name):
        label[name] = "clock tree"
        continue
    for unit, colour, pattern in units:
        if re.match(pattern, name):
            label[name] = unit
            break
for net_name in clock_nets:
    for name in nets[net_name]:
        master = cells.get(name, ("",))[0]
        if re.search(r"__(clk|dlclkp|bufinv|inv)", master) and name not in label:
            label[name] = "clock tree"

# Clock, reset and scan-enable nets reach every unit and say nothing about where a gate belongs, so
# wide nets are left out of the vote.
neighbours = defaultdict(list)
for net_name, members in nets.items():
    if net_name in clock_nets or len(members) > 24:
        continue
    for name in members:
        neighbours[name].extend(member for member in members if member != name)
open_cells = [name for name, (master, *_) in cells.items() if name not in label and not physical_pattern.match(master) and not master.startswith("sky130_sram")]
for _ in range(60):
    decided = {}
    for name in open_cells:
        votes = Counter(label[other] for other in neighbours[name] if other in label and label[other] != "clock tree")
        if votes:
            decided[name] = votes.most_common(1)[0][0]
    if not decided:
        break
    label.update(decided)
    open_cells = [name for name in open_cells if name not in decided]
counts = Counter(label.values())
counts["unassigned"] = len(open_cells)

# PICTURE
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
legend = [(unit, colour) for unit, colour, _ in units] + [("clock tree", "#505050"), ("unassigned", "#c8c8c8")]
layers = {unit: layout.layer(index + 1, 0) for index, (unit, _) in enumerate(legend)}
outline_layer = layout.layer(50, 0)
macro_layer = layout.layer(51, 0)
trunk_layer = layout.layer(52, 0)
text_layer = layout.layer(53, 0)


def box(x0, y0, x1, y1):
    return db.Box(int(round(x0 * 1000)), int(round(y0 * 1000)), int(round(x1 * 1000)), int(round(y1 * 1000)))


top.shapes(outline_layer).insert(box(*die))
macros = 0
for name, (master, x, y, orient) in cells.items():
    size = sizes.get(master)
    if size is None:
        if not physical_pattern.match(master):
            sys.exit(f"unit_image: no LEF size for {master}")
        continue
    w, h = size if orient in ("N", "S", "FN", "FS") else size[::-1]
    if master.startswith("sky130_sram"):
        top.shapes(macro_layer).insert(box(x, y, x + w, y + h))
        text = db.Text(name.replace(".", "\n."), db.Trans(int((x + w / 2) * 1000), int((y + h / 2) * 1000)))
        text.halign, text.valign = 1, 1
        top.shapes(text_layer).insert(text)
        macros += 1
    elif name in label or name in open_cells:
        top.shapes(layers[label.get(name, "unassigned")]).insert(box(x, y, x + w, y + h))
if macros != 7:
    sys.exit(f"unit_image: {macros} macros in {definition}, expected 7")
if not trunk_wires:
    sys.exit("unit_image: no routed clock_trunk, clock_spine or clock_tap net")
for x0, y0, x1, y1 in trunk_wires:
    top.shapes(trunk_layer).insert(db.Path([db.Point(int(x0 * 1000), int(y0 * 1000)), db.Point(int(x1 * 1000), int(y1 * 1000))], 8000))

# The legend is a row of swatches below the die, scaled to its width.
columns = 5
pitch = die[2] / columns
swatch = 40.0
for index, (unit, colour) in enumerate(legend + [("core clock trunk", None)]):
    x = (index % columns) * pitch + 10
    y = -90 - (index // columns) * 80
    if colour:
        top.shapes(layers[unit]).insert(box(x, y, x + swatch, y + swatch))
    else:
        top.shapes(trunk_layer).insert(db.Path([db.Point(int(x * 1000), int((y + 20) * 1000)), db.Point(int((x + swatch) * 1000), int((y + 20) * 1000))], 8000))
    top.shapes(text_layer).insert(db.Text(unit, db.Trans(int((x + swatch + 15) * 1000), int((y + 5) * 1000))))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "0")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
styles = [(layers[unit], colour, 0, 1) for unit, colour in legend]
styles += [(outline_layer, "#404040", 1, 1), (macro_layer, "#000000", 1, 2), (trunk_layer, "#000000", 0, 1), (text_layer, "#000000", 1, 1)]
for index, colour, dither, frame in styles:
    info = layout.get_info(index)
    properties = lay.LayerProperties()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = dither
    properties.width = frame
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
height = int(width * (die[3] + 280) / die[2]) + 10
view.save_image(picture, width, height)
summary = ", ".join(f"{unit} {counts[unit]}" for unit, _ in legend)
print(f"unit_image: {picture}, {macros} macros, {len(trunk_wires)} trunk segments, cells by unit: {summary}")
