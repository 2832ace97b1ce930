# Free sites for the ECO 1 cells: filler sites with no signal wiring near them
# Usage: python3 eco1_free_sites.py ROUTED.def OUTPUT
#
# A new cell's pins are reached from Metal2, so a cell placed under or
# beside another net's Metal2 wire, Via1 or Via2 makes the router move that
# net. The output lists, row by row, the stretches of filler sites ("y x0 x1"
# in database units) that lie at least two sites from every such shape.

import re
import sys

definition, output = sys.argv[1], sys.argv[2]
margin = 960
half_width = 100
row_height = 3780

with open(definition) as stream:
    text = stream.read()

sizes = {"sg13g2_fill_1": 480, "sg13g2_fill_2": 960, "sg13g2_fill_4": 1920, "sg13g2_fill_8": 3840}
rows = {}
for name, master, x, y in re.findall(r"- (\S+) (sg13g2_fill_\d) .*?PLACED \( (-?\d+) (-?\d+) \)", text):
    rows.setdefault(int(y), []).append((int(x), int(x) + sizes[master]))
if not rows:
    print("eco1_free_sites: no fillers in %s" % definition, file=sys.stderr)
    sys.exit(2)

# Metal2 wires and Via1 or Via2 cuts, widened by the margin, by row
blocked = {}


def block(x0, y0, x1, y1):
    for row in range((y0 // row_height) * row_height, y1 + 1, row_height):
        if row + row_height > y0 and row < y1:
            blocked.setdefault(row, []).append((x0 - margin, x1 + margin))


start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
point = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")
statements = 0
for statement in re.split(r"\+ ROUTED |\n\s+NEW ", text[start:end]):
    statement = statement.split(";")[0]
    fields = statement.split()
    if not fields or not re.match(r"Metal\d$", fields[0]):
        continue
    statements += 1
    points = []
    last_x = last_y = None
    for raw_x, raw_y in point.findall(statement):
        last_x = last_x if raw_x == "*" else int(raw_x)
        last_y = last_y if raw_y == "*" else int(raw_y)
        points.append((last_x, last_y))
    via = re.search(r"\)\s+(Via\d)\S*", statement)
    if fields[0] == "Metal2" and len(points) >= 2:
        (x0, y0), (x1, y1) = points[0], points[1]
        block(min(x0, x1) - half_width, min(y0, y1) - half_width,
              max(x0, x1) + half_width, max(y0, y1) + half_width)
    if via and via.group(1) in ("Via1", "Via2") and points:
        x, y = points[-1]
        block(x - 200, y - 200, x + 200, y + 200)
if statements == 0:
    print("eco1_free_sites: no routed nets in %s" % definition, file=sys.stderr)
    sys.exit(2)

# Filler stretches less the blocked ones
stretches = 0
sites = 0
with open(output, "w") as stream:
    for y in sorted(rows):
        free = []
        for x0, x1 in sorted(rows[y]):
            if free and free[-1][1] == x0:
                free[-1][1] = x1
            else:
                free.append([x0, x1])
        for b0, b1 in sorted(blocked.get(y, [])):
            cut = []
            for x0, x1 in free:
                if b1 <= x0 or b0 >= x1:
                    cut.append([x0, x1])
                    continue
                if b0 > x0:
                    cut.append([x0, x0 + (b0 - x0) // 480 * 480])
                if b1 < x1:
                    cut.append([x1 - (x1 - b1) // 480 * 480, x1])
            free = [part for part in cut if part[1] > part[0]]
        for x0, x1 in free:
            stream.write("%d %d %d\n" % (y, x0, x1))
            stretches += 1
            sites += (x1 - x0) // 480
print("eco1_free_sites: %d stretches of %d sites in %d rows" % (stretches, sites, len(rows)))
