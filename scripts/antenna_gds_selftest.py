"""Self-test of antenna_gds.py on small layouts drawn here, whose ratios are known.

Each case is drawn twice, as two nets. A case is one transistor gate (0.15 um2) under a met3 wire of length L, with a driver diffusion
of 0.5 um2 joined at met1 at the wire's far end, so the met3 limit is 2609 + 400 * (0.5 - 0.0225)
= 2800 and the ratio is 0.8 * 2 * (L + 0.6) / 0.15:

    long       L = 400 um, ratio 4273                                  must fail, ratio within 1%
    short      L = 100 um, ratio 1073                                  must pass
    diode      L = 400 um and a 10 um2 diode joined through met2       must pass (limit 6800)
    high diode L = 400 um and the same diode joined only through met4   must fail: it counts from met4
    tap        L = 400 um and a well tap joined through met2             must pass: a supply net is not judged
    macro own  the long case inside a cell named as an SRAM               must pass, both copies listed apart
    macro route the same with only the gate and 1 um of met3 inside it   must fail, ratio within 1%
    no file    a GDS that does not exist                               must stop with exit 2

    $PYTHON_EXE scripts/antenna_gds_selftest.py [SCRATCH_DIR]

The layouts are written to SCRATCH_DIR (default build/checks/antenna_selftest). Ends with PASS or
FAIL and exits non-zero on FAIL.
"""
import os
import re
import subprocess
import sys

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
LAYERS = {"diff": (65, 20), "tap": (65, 44), "poly": (66, 20), "licon": (66, 44), "li1": (67, 20), "mcon": (67, 44),
          "met1": (68, 20), "via": (68, 44), "met2": (69, 20), "via2": (69, 44), "met3": (70, 20),
          "via3": (70, 44), "met4": (71, 20)}


def stack(cell, layout, x, y, top, cut_layers=("licon", "mcon", "via", "via2")):
    """Pads from li1 up to the metal `top` at (x, y), with a cut between each pair."""
    order = ["licon", "li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4"]
    for name in order[:order.index(top) + 1]:
        size = 0.17 if name in cut_layers or name == "via3" else 0.6
        half = size / 2
        cell.shapes(layout.layer(*LAYERS[name])).insert(db.DBox(x - half, y - half, x + half, y + half))


def draw(path, length, diode=None, macro=None):
    """Two flat copies of the case, 40 um apart, so that each is judged as one of several nets.
    With `macro`, a cell named as an SRAM holds the whole case ("own") or only the gate and its
    first micron of met3 ("route"), and the top holds one instance of it, turned and moved."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    case = layout.create_cell("case")
    for offset in (0, 40):
        top.insert(db.DCellInstArray(case.cell_index(), db.DTrans(db.DVector(0, offset))))
    draw_case(layout, case, length, diode)
    top.flatten(True)
    if macro is not None:
        cell = layout.create_cell("sky130_sram_case")
        keep = db.Region(db.DBox(-20, -20, 1.0 if macro == "route" else 1000, 100).to_itype(layout.dbu))
        for index in layout.layer_indexes():
            shapes = db.Region(top.shapes(index))
            cell.shapes(index).insert(shapes & keep)
            top.shapes(index).clear()
            top.shapes(index).insert(shapes - keep)
        # The macro's own coordinates differ from the top's: its content is stored turned back.
        turn = db.DCplxTrans(1, 90, False, db.DVector(500, 300))
        cell.transform(turn.inverted())
        top.insert(db.DCellInstArray(cell.cell_index(), turn))
    layout.write(path)


def draw_case(layout, top, length, diode):
    shapes = lambda name: top.shapes(layout.layer(*LAYERS[name]))
    # The gate: poly 0.15 um wide across 1 um of diffusion, its contact above the diffusion.
    shapes("diff").insert(db.DBox(0, 0, 1.0, 1.0))
    shapes("poly").insert(db.DBox(0.425, -0.2, 0.575, 1.3))
    shapes("poly").insert(db.DBox(0.2, 1.3, 0.8, 1.9))
    stack(top, layout, 0.5, 1.6, "met2")
    shapes("via2").insert(db.DBox(0.4, 1.5, 0.6, 1.7))
    # The met3 wire, 0.3 um wide, from the gate's contact to the driver.
    shapes("met3").insert(db.DBox(0.35, 1.45, 0.35 + length + 0.3, 1.75))
    # The driver: 0.5 um2 of diffusion joined up to met3 at the far end.
    far = 0.35 + length + 0.15
    shapes("diff").insert(db.DBox(far - 0.5, 2.5, far + 0.5, 3.0))
    stack(top, layout, far, 2.75, "met2")
    shapes("met2").insert(db.DBox(far - 0.3, 1.45, far + 0.3, 3.05))
    shapes("via2").insert(db.DBox(far - 0.1, 1.5, far + 0.1, 1.7))
    if diode is not None:
        # A diode of 10 um2 beside the wire's middle, joined through met2 or only through met4, or
        # a well tap of the same size joined through met2, which makes the net a supply net.
        mid = 0.35 + length / 2
        shapes("tap" if diode == "tap" else "diff").insert(db.DBox(mid - 2.5, -10.0, mid + 2.5, -8.0))
        if diode in ("met2", "tap"):
            stack(top, layout, mid, -9.0, "met2")
            shapes("met2").insert(db.DBox(mid - 0.3, -9.3, mid + 0.3, 1.75))
            shapes("via2").insert(db.DBox(mid - 0.1, 1.5, mid + 0.1, 1.7))
        else:
            stack(top, layout, mid, -9.0, "met4")
            shapes("met4").insert(db.DBox(mid - 0.3, -9.3, mid + 0.3, 1.75))
            shapes("via3").insert(db.DBox(mid - 0.1, 1.5, mid + 0.1, 1.7))


def run(path):
    result = subprocess.run([sys.executable, os.path.join(HERE, "antenna_gds.py"), path, "--top", "top",
                             "--layers", "met3", "--threads", "1"], capture_output=True, text=True)
    ratio = None
    for line in result.stdout.splitlines():
        found = re.match(r"met3\s+([\d.]+)\s+([\d.]+)", line)
        if found:
            ratio = float(found.group(1))
    return result.returncode, ratio, result.stdout + result.stderr


def main():
    scratch = sys.argv[1] if len(sys.argv) > 1 else os.path.join(HERE, "..", "build", "checks", "antenna_selftest")
    os.makedirs(scratch, exist_ok=True)
    cases = [("long", 400, None, 1, 0.8 * 2 * (400 + 0.6) / 0.15),
             ("short", 100, None, 0, None),
             ("diode", 400, "met2", 0, None),
             ("high diode", 400, "met4", 1, 0.8 * 2 * (400 + 0.6) / 0.15),
             ("tap", 400, "tap", 0, None),
             ("macro own", 400, None, 0, None),
             ("macro route", 400, None, 1, 0.8 * 2 * (400 + 0.6) / 0.15)]
    failures = 0
    for name, length, diode, expected, ratio in cases:
        path = os.path.join(scratch, name.replace(" ", "_") + ".gds")
        draw(path, length, diode, name.split()[1] if name.startswith("macro") else None)
        status, measured, output = run(path)
        good = status == expected
        if name == "macro own":
            # Both copies listed apart, as the macro's own, and nothing else.
            good = good and "2 inside macros as drawn" in output and "0 gate(s) over" in output
        if good and ratio is not None:
            good = measured is not None and abs(measured - ratio) <= 0.01 * ratio
        print(f"antenna_gds_selftest: {name:10} exit {status} (expected {expected})"
              + (f", ratio {measured} (expected {ratio:.0f})" if ratio is not None else "")
              + ("" if good else "  WRONG"))
        if not good:
            failures += 1
            print(output)
    status, _, output = run(os.path.join(scratch, "missing.gds"))
    print(f"antenna_gds_selftest: no file    exit {status} (expected 2)" + ("" if status == 2 else "  WRONG"))
    failures += status != 2
    print(f"{'PASS' if failures == 0 else 'FAIL'}: antenna_gds.py self-test, {failures} case(s) wrong")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
