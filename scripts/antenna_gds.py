"""Antenna ratios measured on the final GDS, macros' own metal and gates included.

The sign-off antenna check reads the routed database, where an SRAM is only its LEF: the metal inside
the macro between a pin and its gates, and those gates, are not seen. This script extracts the whole
layout, standard cells and SRAMs as drawn, and judges every gate by the technology LEF's rule for
each routing layer (li1 to met5): the side area of that layer's metal on the gate's net, as the net
stands when that layer is made (only the layers up to it joined), over the gate area on that net,
against ANTENNADIFFSIDEAREARATIO at the source and drain diffusion that the same layers join to the
net. A driver or diode joined only by a higher layer does not count. Cut layers are not checked.
A net that reaches a well tap is a supply net and is not judged. A miss inside a macro on a net of
the macro's own metal, found again in the macro's cell alone, is listed apart (see MACROS AS DRAWN).
A canary layout of known ratios is judged first, and the check stops if it reads wrong.

    $PYTHON_EXE scripts/antenna_gds.py GDS --top hebe [--def DEF] [--report FILE] [--threads N]

The table lists each gate over its limit with its layer, ratio, limit, the net's gate and diffusion
areas, where it lies and, with --def, the instance it lies in. It ends with PASS or FAIL; the exit
status is 1 on a miss on a net of the routed layout and 2 when the check cannot run.
"""
import argparse
import bisect
import fnmatch
import os
import re
import sys
import time

import klayout.db as db

# GDS layers of the kit's layer map (sky130A), drawing purpose.
LAYERS = {
    "diff": (65, 20), "tap": (65, 44), "poly": (66, 20), "licon": (66, 44), "li1": (67, 20), "mcon": (67, 44),
    "met1": (68, 20), "via": (68, 44), "met2": (69, 20), "via2": (69, 44), "met3": (70, 20),
    "via3": (70, 44), "met4": (71, 20), "via4": (71, 44), "met5": (72, 20),
}
# Each routing layer with the cut that joins it to the one below and its THICKNESS in the technology
# LEF (sky130_fd_sc_hd__nom.tlef).
ROUTING = [("li1", "licon", 0.1), ("met1", "mcon", 0.35), ("met2", "via", 0.35), ("met3", "via2", 0.8),
           ("met4", "via3", 0.8), ("met5", "via4", 1.2)]
# ANTENNADIFFSIDEAREARATIO of each routing layer in the technology LEF: (diffusion um2, ratio).
PWL = {
    "li1": [(0, 75), (0.0125, 75), (0.0225, 85.125), (22.5, 10200)],
    "met": [(0, 400), (0.0125, 400), (0.0225, 2609), (22.5, 11600)],
}
TECH_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef")


def check_tech_lef():
    """The rules above must be the technology LEF's; a difference stops the check."""
    text = open(TECH_LEF).read()
    for name, _, thickness in ROUTING:
        block = re.search(rf"^LAYER {name}\s*$(.*?)^END {name}", text, re.S | re.M)
        if block is None:
            fail(f"no layer {name} in {TECH_LEF}")
        found = re.search(r"THICKNESS ([\d.]+)", block.group(1))
        pwl = re.search(r"ANTENNADIFFSIDEAREARATIO PWL \((.*?)\) ;", block.group(1))
        if found is None or pwl is None or float(found.group(1)) != thickness:
            fail(f"THICKNESS or ANTENNADIFFSIDEAREARATIO of {name} differs from the LEF")
        points = [tuple(float(v) for v in p.split()) for p in re.findall(r"\(\s*([\d.]+\s+[\d.]+)\s*\)", pwl.group(1))]
        if points != [tuple(map(float, p)) for p in PWL["li1" if name == "li1" else "met"]]:
            fail(f"ANTENNADIFFSIDEAREARATIO of {name} differs from the LEF: {points}")


def limit_expression(points):
    """The PWL as a KLayout expression in d, held flat beyond its ends as LEF does."""
    expr = str(points[-1][1])
    for (x0, y0), (x1, y1) in reversed(list(zip(points, points[1:]))):
        slope = (y1 - y0) / (x1 - x0)
        expr = f"(d < {x1} ? {y0} + (d - {x0}) * {slope} : {expr})"
    return f"(d < {points[0][0]} ? {points[0][1]} : {expr})"


def read_def_components(path):
    """Instance boxes from the DEF, for naming the cell that a gate lies in."""
    sizes = {}
    kit = os.environ.get("PDK_ROOT", "/opt/pdk") + "/sky130A/libs.ref"
    lefs = [f"{kit}/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef"] + \
        [f"{kit}/sky130_sram_macros/lef/{n}.lef" for n in ("sky130_sram_2kbyte_1rw1r_32x512_8",
                                                            "sky130_sram_1kbyte_1rw1r_32x256_8")]
    for lef in lefs:
        for m in re.finditer(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S | re.M):
            sizes[m.group(1)] = (float(m.group(2)), float(m.group(3)))
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    comps = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    boxes = []
    for m in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", comps):
        name, master, x, y, orient = m.group(1), m.group(2), int(m.group(3)), int(m.group(4)), m.group(5)
        if master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        boxes.append((x / units, y / units, x / units + w, y / units + h, name.replace("\\", ""), master))
    boxes.sort()
    return boxes


def find_instance(boxes, x, y):
    """The smallest instance box holding the point: cells within 50 um to the left of it, or a macro."""
    lows = [b[0] for b in boxes]
    i = bisect.bisect_right(lows, x)
    best = None
    near = boxes[bisect.bisect_left(lows, x - 50):i]
    for b in near + [b for b in boxes if b[2] - b[0] > 50]:
        if b[0] <= x <= b[2] and b[1] <= y <= b[3]:
            if best is None or (b[2] - b[0]) * (b[3] - b[1]) < (best[2] - best[0]) * (best[3] - best[1]):
                best = b
    return f"{best[4]} ({best[5]})" if best else "-"


def judge(layout, top, indexes, judged, threads, label, quiet=False):
    """Every gate under `top` on each judged layer: its misses and the worst ratio to limit."""
    misses, worst, supply = [], {}, {}
    for level, (metal, _, thickness) in enumerate(ROUTING):
        if metal not in judged:
            continue
        start = time.time()
        # Each layer is judged on its own extraction, with only the layers up to it joined.
        l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
        l2n.threads = threads
        regions = {name: l2n.make_layer(index, name) for name, index in indexes.items()}
        diff, poly = regions["diff"], regions["poly"]
        gate = poly & diff
        poly_field = poly - diff
        source_drain = diff - poly
        l2n.register(gate, "gate")
        l2n.register(poly_field, "poly_field")
        l2n.register(source_drain, "source_drain")
        # A layer joins the extraction only once it is declared on its own.
        for conductor in (gate, poly_field, source_drain, regions["tap"], regions["licon"]):
            l2n.connect(conductor)
        l2n.connect(gate, poly_field)
        l2n.connect(poly_field, regions["licon"])
        l2n.connect(source_drain, regions["licon"])
        l2n.connect(regions["tap"], regions["licon"])
        for name, cut, _ in ROUTING[:level + 1]:
            l2n.connect(regions[name])
            l2n.connect(regions[cut])
            l2n.connect(regions[cut], regions[name])
            below = {"mcon": "li1", "via": "met1", "via2": "met2", "via3": "met3", "via4": "met4"}.get(cut)
            if below:
                l2n.connect(regions[cut], regions[below])
        l2n.extract_netlist()
        # The layer symbols (metal, diffusion) must not be reused as variable names: a variable
        # keeps its value from one net to the next and would hide the symbol.
        limit = limit_expression(PWL["li1" if metal == "li1" else "met"])
        expression = (f"var d = area(diffusion); var r = perimeter(metal) * {thickness} / area; var l = {limit}; "
                      f"put('ratio', r); put('limit', l); put('gate', area); put('diff', d); "
                      f"put('side', perimeter(metal) * {thickness}); put('tap', area(tap)); put('net', net.expanded_name); skip(r <= l * 0.8)")
        out = l2n.evaluate_nets(gate, {"metal": regions[metal], "diffusion": source_drain, "tap": regions["tap"]},
                                expression, {})
        count = 0
        for shape in out.each():
            props = shape.properties()
            if "ratio" not in props:
                fail(f"a gate on {metal} came back without its figures: {props}")
            ratio, lim = float(props["ratio"]), float(props["limit"])
            box = shape.bbox()
            x, y = box.center().x * layout.dbu, box.center().y * layout.dbu
            if float(props["tap"]) > 0:
                # A net that reaches a well tap is a supply net: not judged, as in the sign-off
                # check, which judges signal nets only. Counted for the report.
                if ratio > lim:
                    supply[metal] = supply.get(metal, 0) + 1
                continue
            if metal not in worst or ratio / lim > worst[metal][0]:
                worst[metal] = (ratio / lim, ratio, lim, x, y)
            if ratio > lim:
                count += 1
                misses.append((metal, ratio, lim, float(props["gate"]), float(props["diff"]),
                               float(props["side"]), x, y, str(props["net"])))
        if not quiet:
            print(f"antenna_gds: {label}{metal} judged in {time.time() - start:.0f} s, {count} gate shapes over the limit",
                  flush=True)
    return misses, worst, supply


def canary(judged, threads):
    """A gate of 0.15 um2 under 100 um of 0.3 um wide metal on each judged layer, with no diffusion,
    judged first: each layer must find its own wire's ratio, or the check stops. An expression that
    KLayout cannot evaluate gives no shapes and only a warning, which would read as a pass."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("canary")
    indexes = {name: layout.layer(*number) for name, number in LAYERS.items()}
    expected = {}
    for level, (metal, _, thickness) in enumerate(ROUTING):
        if metal not in judged:
            continue
        y = 20.0 * level
        top.shapes(indexes["diff"]).insert(db.DBox(0, y, 1.0, y + 1.0))
        top.shapes(indexes["poly"]).insert(db.DBox(0.425, y - 0.2, 0.575, y + 1.3))
        top.shapes(indexes["poly"]).insert(db.DBox(0.2, y + 1.3, 0.8, y + 1.9))
        for name, cut, _ in ROUTING[:level + 1]:
            top.shapes(indexes[cut]).insert(db.DBox(0.415, y + 1.515, 0.585, y + 1.685))
            top.shapes(indexes[name]).insert(db.DBox(0.2, y + 1.3, 0.8, y + 1.9))
        top.shapes(indexes[metal]).insert(db.DBox(0.2, y + 1.45, 100.2, y + 1.75))
        expected[metal] = 2 * (100.0 + 0.3) * thickness / 0.15
    misses, _, _ = judge(layout, top, indexes, judged, threads, "canary ", quiet=True)
    found = {m[0]: m[1] for m in misses}
    for metal, ratio in expected.items():
        if metal not in found or abs(found[metal] - ratio) > 0.01 * ratio or len(misses) != len(expected):
            fail(f"the canary layout gave {found.get(metal)} on {metal}, expected {ratio:.1f}")


def fail(message):
    print(f"antenna_gds: cannot run: {message}", file=sys.stderr)
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--report")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--macros", default="sky130_sram_*", help="cell names of the macros (a pattern)")
    parser.add_argument("--layers", default=",".join(r[0] for r in ROUTING),
                        help="routing layers to judge (default: all)")
    args = parser.parse_args()
    check_tech_lef()
    if not os.path.isfile(args.gds):
        fail(f"no GDS {args.gds}")

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.gds}")
    indexes = {}
    for name, (layer, datatype) in LAYERS.items():
        index = layout.find_layer(layer, datatype)
        if index is None and name in ("diff", "poly", "licon", "li1", "met1"):
            fail(f"no layer {name} ({layer}/{datatype}) in {args.gds}")
        indexes[name] = index if index is not None else layout.layer(layer, datatype)

    judged = [r[0] for r in ROUTING if r[0] in args.layers.split(",")]
    if not judged:
        fail("no layer to judge")
    canary(judged, args.threads)
    misses, worst, supply = judge(layout, top, indexes, judged, args.threads, "")

    # MACROS AS DRAWN
    # A miss at a gate inside a macro whose net, at the layer judged, holds only the macro's own metal
    # is the same miss in the macro's GDS alone: the same layer, place and ratio. Such a miss is the
    # kit's drawing, which no routing outside the macro reaches; it is listed apart and does not fail
    # the check. Every other miss inside a macro involves the routed layout and fails it.
    macros = [inst for inst in top.each_inst() if fnmatch.fnmatch(inst.cell.name, args.macros)]
    own = {}
    for name in sorted({inst.cell.name for inst in macros}):
        layers = sorted({m[0] for m in misses if any(
            inst.cell.name == name and inst.dbbox().contains(db.DPoint(m[6], m[7])) for inst in macros)},
            key=judged.index)
        if layers:
            own[name], _, _ = judge(layout, layout.cell(name), indexes, layers, args.threads, f"{name} alone: ")
    layout_misses, macro_misses = [], []
    for miss in misses:
        drawn = False
        for inst in macros:
            if not inst.dbbox().contains(db.DPoint(miss[6], miss[7])):
                continue
            local = inst.dcplx_trans.inverted() * db.DPoint(miss[6], miss[7])
            drawn = any(m[0] == miss[0] and abs(m[6] - local.x) < 0.01 and abs(m[7] - local.y) < 0.01
                        and abs(m[1] - miss[1]) <= 0.001 * miss[1] for m in own.get(inst.cell.name, []))
            where = inst.cell.name
            break
        (macro_misses if drawn else layout_misses).append(miss)

    boxes = read_def_components(args.def_file) if args.def_file else []
    header = (f"{'layer':6} {'ratio':>8} {'limit':>8} {'gate um2':>9} {'diff um2':>9} {'side um2':>9} "
              f"{'x um':>9} {'y um':>9}  instance")

    def table(found):
        # One row for each net and instance: a gate of several fingers gives several shapes.
        rows, seen = [], set()
        for metal, ratio, lim, gate_area, diff_area, side, x, y, net in sorted(found, key=lambda m: m[2] - m[1]):
            where = find_instance(boxes, x, y) if boxes else "-"
            key = (metal, net, round(ratio, 3), where)
            if key not in seen:
                seen.add(key)
                rows.append(f"{metal:6} {ratio:8.1f} {lim:8.1f} {gate_area:9.4f} {diff_area:9.4f} {side:9.2f} "
                            f"{x:9.2f} {y:9.2f}  {where}")
        return rows

    layout_rows, macro_rows = table(layout_misses), table(macro_misses)
    lines = ["gates over the limit on nets of the routed layout:", header] + layout_rows
    lines += ["", "gates over the limit inside a macro, on nets of the macro's own metal, the same in its GDS alone:",
              header] + macro_rows
    lines += ["", "worst ratio against its limit on each layer, over every gate:"]
    for metal in judged:
        if metal in worst:
            share, ratio, lim, x, y = worst[metal]
            lines.append(f"  {metal:6} {ratio:8.1f} of {lim:8.1f} ({100 * share:5.1f}%) at ({x:.2f}, {y:.2f})")
        else:
            lines.append(f"  {metal:6} no gate above 80% of its limit")
    lines.append("gate shapes on supply nets (joined to a well tap) over the limit, not judged: " +
                 (", ".join(f"{metal} {supply[metal]}" for metal in judged if metal in supply) or "none"))
    verdict = "PASS" if not layout_rows else "FAIL"
    lines.append(f"{verdict}: {len(layout_rows)} gate(s) over the antenna limit on nets of the routed layout; "
                 f"{len(macro_rows)} inside macros as drawn, listed above, not counted in the verdict")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as out:
            out.write(text + "\n")
    return 0 if not layout_rows else 1

if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except Exception as error:  # a crash is a failed check, never a pass
        print(f"antenna_gds: cannot run: {error}", file=sys.stderr)
        sys.exit(2)
