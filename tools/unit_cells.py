# Cells by unit

import re
import sys

report, top = sys.argv[1], sys.argv[2]

# Read each module's own cells and its submodules
own = {}
children = {}
module = None
for line in open(report):
    heading = re.match(r"=== (.+) ===", line)
    if heading:
        module = heading.group(1) if heading.group(1) != "design hierarchy" else None
        if module:
            own[module] = (0, 0.0)
            children[module] = []
        continue
    if module is None:
        continue
    cells = re.match(r"\s+(\d+)\s+([\d.]+) cells$", line)
    if cells:
        own[module] = (int(cells.group(1)), float(cells.group(2)))
        continue
    child = re.match(r"\s+(\d+)\s+-\s{3}(\S+)$", line)
    if child:
        children[module].append((child.group(2), int(child.group(1))))

if top not in own:
    sys.exit(f"{report}: no module {top}")


# Add up a module with everything below it
def total(name):
    cells, area = own[name]
    for child, count in children[name]:
        child_cells, child_area = total(child)
        cells += count * child_cells
        area += count * child_area
    return cells, area


# Print the top's units
rows = [(f"{child} (x{count})" if count > 1 else child, *[count * value for value in total(child)])
        for child, count in children[top]]
top_cells, top_area = total(top)
rows.append(("glue in the top", top_cells - sum(row[1] for row in rows), top_area - sum(row[2] for row in rows)))
print(f"{'unit':40s} {'cells':>8s} {'area_um2':>10s}")
for name, cells, area in sorted(rows, key=lambda row: -row[1]):
    print(f"{name:40s} {cells:8d} {area:10.1f}")
print(f"{'total':40s} {top_cells:8d} {top_area:10.1f}")
