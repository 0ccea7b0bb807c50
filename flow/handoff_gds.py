import sys

import pya

# Run as klayout -zz -rd gds=FILE -rd design=CELL -rd merged=CELL -r flow/handoff_gds.py
layout = pya.Layout()
layout.read(gds)
failures = []
tops = [cell.name for cell in layout.top_cells()]
if design not in tops:
    failures.append(f"top cells are {', '.join(tops[:5])}, not {design}")
elif layout.cell(design).bbox().empty():
    failures.append(f"{design} is empty")

# A top streamed before the partition's GDS existed holds the partition as an empty cell.
if merged:
    cell = layout.cell(merged)
    if cell is None:
        failures.append(f"no cell {merged}")
    elif cell.bbox().empty():
        failures.append(f"{merged} is an empty cell")

name = gds.split("/")[-1]
for failure in failures:
    print(f"FAIL handoff/gds: {name}: {failure}")
if failures:
    sys.exit(1)
print(f"PASS handoff/gds: {name}: {design}{' with ' + merged if merged else ''}")
