import csv
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# CONGESTION PICTURE
# The placement's RUDY map outside the macros in six bands of routing demand (up to 20, 40, 60, 80,
# 100% and over), the macros' outlines, and, where the global
# route has run, the GCells that its congestion report lists as overflowed (black).
build, picture = sys.argv[1], sys.argv[2]
bands = [(20, "#f4f6fa"), (40, "#b0d0ff"), (60, "#70c070"), (80, "#f0e040"), (100, "#f09030"), (1e9, "#d01010")]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
band_layers = [layout.layer(index + 1, 0) for index in range(len(bands))]
macro_layer = layout.layer(20, 0)
overflow_layer = layout.layer(30, 0)


def box(x0, y0, x1, y1):
    return db.Box(int(round(x0 * 1000)), int(round(y0 * 1000)), int(round(x1 * 1000)), int(round(y1 * 1000)))


macros = [[float(value) / 1000 for value in line.split()] for line in open(f"{build}/reports/rudy_macros.txt")]
tiles = 0
for row in csv.DictReader(open(f"{build}/reports/rudy.csv")):
    value = float(row["value (%)"])
    x, y = (float(row["x0"]) + float(row["x1"])) / 2, (float(row["y0"]) + float(row["y1"])) / 2
    if any(left <= x <= right and bottom <= y <= top_edge for left, bottom, right, top_edge in macros):
        continue
    band = next(index for index, (limit, _) in enumerate(bands) if value <= limit)
    top.shapes(band_layers[band]).insert(box(*(float(row[key]) for key in ("x0", "y0", "x1", "y1"))))
    tiles += 1
if not tiles:
    sys.exit("congestion_image: the RUDY map is empty")
for x0, y0, x1, y1 in macros:
    top.shapes(macro_layer).insert(box(x0, y0, x1, y1))
overflowed = 0
report = f"{build}/reports/route_congestion_repaired.rpt"
if os.path.exists(report):
    for match in re.finditer(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(report).read()):
        top.shapes(overflow_layer).insert(box(*(float(value) for value in match.groups())))
        overflowed += 1

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
styles = [(layer, colour, 0) for layer, (_, colour) in zip(range(1, len(bands) + 1), bands)]
styles += [(20, "#404040", 1), (30, "#000000", 0)]
for number, colour, dither in styles:
    properties = lay.LayerProperties()
    properties.source = f"{number}/0@1"
    properties.fill_color = properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(picture, 2400, 640)
print(f"congestion_image: {picture}, {tiles} tiles, {overflowed} overflowed GCells")
