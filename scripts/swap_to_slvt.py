# Swap logic cells of a DEF to SLVT

import re
import sys

if len(sys.argv) != 4:
    sys.exit(f"usage: {sys.argv[0]} IN.def OUT.def SHARE")
source, target, share = sys.argv[1], sys.argv[2], float(sys.argv[3])

component = re.compile(r"^(\s*-\s+\S+\s+)(\S+)(.*)$", re.S)
flavour = re.compile(r"^(.*_ASAP7_75t_)(R|L|SL)$")

with open(source) as handle:
    lines = handle.readlines()

# Find the logic cells of the components
# Taps, decaps and fillers stay as they are, since the share leaves them out.
inside = False
logic = []
slvt = 0
for number, line in enumerate(lines):
    if line.startswith("COMPONENTS"):
        inside = True
    elif line.startswith("END COMPONENTS"):
        break
    elif inside:
        match = component.match(line)
        if not match:
            continue
        master = match.group(2)
        kind = flavour.match(master)
        if not kind or master.startswith(("TAPCELL", "DECAP", "FILLER")):
            continue
        if kind.group(2) == "SL":
            slvt += 1
        else:
            logic.append(number)
total = len(logic) + slvt
if total == 0:
    sys.exit(f"swap: no logic cells found in {source}")

# Swap evenly spread cells
needed = max(0, int(share * total) + 1 - slvt)
if needed > len(logic):
    sys.exit(f"swap: only {len(logic)} cells can be swapped, {needed} are needed")
step = len(logic) / needed if needed else 0
for index in range(needed):
    number = logic[int(index * step)]
    match = component.match(lines[number])
    kind = flavour.match(match.group(2))
    lines[number] = match.group(1) + kind.group(1) + "SL" + match.group(3)

with open(target, "w") as handle:
    handle.writelines(lines)
print(f"swap: {needed} of {total} logic cells to SLVT, share {100 * slvt / total:.1f}% before and "
      f"{100 * (slvt + needed) / total:.1f}% after, in {target}")
