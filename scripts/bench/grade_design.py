#!/usr/bin/env python3
# Design description at another core clock

import json
import sys

if len(sys.argv) != 4:
    sys.exit("usage: grade_design.py DESCRIPTION PERIOD_NS OUTPUT")
source, period_text, output = sys.argv[1:]
period = float(period_text)

with open(source) as file:
    design = json.load(file)

# Set the core clock, which the bench reads as +period_ns
clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(clocks) != 1:
    sys.exit(f"grade_design: {source} has {len(clocks)} clocks on port clk, expected one")
if design["clocks"][0] is not clocks[0]:
    sys.exit(f"grade_design: clk is not the first clock of {source}, so the bench would not run at its period")
clocks[0]["period_ns"] = period
clocks[0]["target_ns"] = period

with open(output, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
print(f"grade_design: {output} from {source}, clk at {period} ns")
