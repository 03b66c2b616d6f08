import csv
import sys

build = sys.argv[1]
scale = 1000.0
macros = [[float(value) / scale for value in line.split()] for line in open(f"{build}/reports/rudy_macros.txt")]
tiles = []
for row in csv.DictReader(open(f"{build}/reports/rudy.csv")):
    x0, y0, x1, y1 = (float(row[key]) for key in ("x0", "y0", "x1", "y1"))
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    if any(left <= x <= right and bottom <= y <= top for left, bottom, right, top in macros):
        continue
    tiles.append((float(row["value (%)"]), x, y))

tiles.sort(reverse=True)
values = [tile[0] for tile in tiles]
count = len(values)
with open(f"{build}/reports/congestion.txt", "w") as report:
    report.write(f"RUDY over {count} tiles outside the macros\n")
    report.write(f"maximum {values[0]:.1f}%, 99th percentile {values[count // 100]:.1f}%, "
                 f"95th percentile {values[count // 20]:.1f}%, median {values[count // 2]:.1f}%\n")
    report.write(f"tiles over 100%: {sum(value > 100 for value in values)}, over 80%: {sum(value > 80 for value in values)}\n")
    report.write("worst tiles (%, x um, y um):\n")
    for value, x, y in tiles[:10]:
        report.write(f"  {value:6.1f} {x:8.1f} {y:8.1f}\n")
print(open(f"{build}/reports/congestion.txt").read(), end="")
