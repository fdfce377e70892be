#!/usr/bin/env python3
"""Bench clock periods against the design description

Usage: scripts/bench_periods.py DESIGN_JSON BENCH_FILE
"""
import json
import re
import sys

design_path, bench_path = sys.argv[1:3]
clocks = {clock["port"]: clock["period_ns"] for clock in json.load(open(design_path))["clocks"]}
typed = dict(re.findall(r"localparam\s+real\s+([A-Z]+)_PERIOD\s*=\s*([0-9.]+)\s*;", open(bench_path).read()))

# Compare every period that the bench types with its clock's
if not typed:
    print(f"bench_periods: no clock period in {bench_path}")
    sys.exit(1)
status = 0
for name, value in sorted(typed.items()):
    port = name.lower() + "_clk"
    if port not in clocks:
        print(f"bench_periods: {bench_path} types {name}_PERIOD, but {design_path} has no clock {port}")
        status = 1
    elif abs(float(value) - clocks[port]) > 1e-9:
        print(f"bench_periods: {bench_path} runs {port} at {value} ns, {design_path} gives {clocks[port]} ns")
        status = 1
    else:
        print(f"bench_periods: {port} at {value} ns in {bench_path} and {design_path}")
sys.exit(status)
