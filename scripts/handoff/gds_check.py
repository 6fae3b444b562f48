# GDS of one level against its hand-off netlist
# Run as: klayout -zz -r gds_check.py -rd gds=GDS -rd netlist=NETLIST -rd top=NAME

import re
import sys
from collections import Counter

import pya


def fail(message):
    print(f"handoff: FAIL, {message}")
    sys.exit(1)


# Read the layout and find its top cell
layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    fail(f"{gds} has top cells {', '.join(tops)}, expected {top} alone")
top_cell = layout.cell(top)

# Check that every placed cell holds something
# A cell without shapes or children is a reference that was never merged, such
# as a partition, macro or standard cell whose own GDS is missing. The walk
# stops at the kit's cells, since the SRAMs hold a few empty cells of their own.
empty = []
seen = set()
queue = [top_cell]
while queue:
    cell = queue.pop()
    if cell.cell_index() in seen:
        continue
    seen.add(cell.cell_index())
    if cell.is_empty() or cell.bbox().empty():
        empty.append(cell.name)
    if not cell.name.startswith(("sg13g2_", "RM_IHPSG13_")):
        queue.extend(layout.cell(index) for index in cell.each_child_cell())
if empty:
    fail(f"{gds} holds empty cells: {', '.join(sorted(empty)[:20])}")
print(f"handoff: {gds} places {len(seen)} cells, none empty")

# Count the instances directly under the top cell by master
placed = Counter()
for instance in top_cell.each_inst():
    placed[instance.cell.name] += instance.size()

# Count the netlist's instances by master
instance_line = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
keywords = {"module", "input", "output", "inout", "wire", "assign"}
listed = Counter()
with open(netlist) as file:
    for line in file:
        match = instance_line.match(line)
        if match and match.group(1) not in keywords:
            listed[match.group(1)] += 1
if not listed:
    fail(f"{netlist} holds no instances")

# Every netlist master must be placed as often in the GDS
mismatched = [f"{name} {count} in the netlist, {placed[name]} in the GDS"
              for name, count in sorted(listed.items()) if placed[name] != count]
if mismatched:
    fail(f"{netlist} and {gds} disagree: " + "; ".join(mismatched[:20]))
left_out = sorted(name for name in placed if name not in listed)
print(f"handoff: {sum(listed.values())} instances of {len(listed)} masters agree with the GDS")
print(f"handoff: placed in the GDS alone: {', '.join(left_out)}")
