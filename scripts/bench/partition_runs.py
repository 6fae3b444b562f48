#!/usr/bin/env python3
# Partition bench runs at both core clocks

import re
import subprocess
import sys
import tomllib

PERIODS_NS = ("8.51", "8.138")

if len(sys.argv) != 2:
    sys.exit("usage: partition_runs.py BENCH")
bench = sys.argv[1]

# Take the runs that the partition's sign-off configuration lists
with open("signoff/pim_branch.toml", "rb") as file:
    config = tomllib.load(file)
benches = [entry for entry in config.get("extra_bench", []) if entry.get("top") == "pim_branch_tb"]
if len(benches) != 1 or not benches[0].get("plusargs"):
    sys.exit("partition-runs: FAIL, signoff/pim_branch.toml lists no runs of pim_branch_tb")
runs = benches[0]["plusargs"]

# Run each at each clock, with the period last as the sign-off command gives it
failures = 0
for period in PERIODS_NS:
    for plusargs in runs:
        command = [bench, "+verilator+seed+1"] + plusargs.split() + [f"+period_ns={period}"]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=300)
            output = result.stdout + result.stderr
        except subprocess.TimeoutExpired:
            output = ""
        verdicts = re.findall(r"^BENCH \S+", output, re.MULTILINE)
        verdict = verdicts[-1] if verdicts else "no verdict"
        pattern = re.search(r"^stream pattern: .*$", output, re.MULTILINE)
        print(f"partition-runs: {plusargs} at {period} ns: {verdict}")
        summary = re.search(r"^\[.*\] (\d+ checks, .*)$", output, re.MULTILINE)
        for found in (pattern, summary):
            if found:
                print(f"partition-runs:   {found.group(found.lastindex or 0)}")
        if verdict != "BENCH PASS" or "BENCH FAIL" in verdicts:
            failures += 1
            for line in output.splitlines()[-15:]:
                print(f"partition-runs:   | {line}")

total = len(PERIODS_NS) * len(runs)
if failures:
    sys.exit(f"partition-runs: FAIL, {failures} of {total} runs did not pass")
print(f"partition-runs: PASS, {total} runs at {' and '.join(PERIODS_NS)} ns")
