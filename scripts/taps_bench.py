#!/usr/bin/env python3
"""Bench runs with the interpolator built at four and six taps

Usage: scripts/taps_bench.py [OUT]
"""
import concurrent.futures
import os
import shutil
import sys

from irq_mutants import CELLS, DESIGN, ROOT, SRAM, build_and_run, read_design

SETTING = "parameter int TAPS = 2"
TAPS = [4, 6]
TESTS = ["repairs"]


def fail(message):
    print("TAPS BENCH FAIL: " + message, flush=True)
    sys.exit(1)


def main():
    out = os.path.abspath(sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build/taps_bench"))
    if shutil.which("verilator") is None:
        fail("verilator not found")
    for path in (DESIGN, CELLS, SRAM):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    design, rtl_files, period = read_design(DESIGN)

    # The bench may not override a parameter, so each build takes a copy of the top with its default changed
    top = open(os.path.join(ROOT, "rtl/galatia_sync.sv")).read()
    if top.count(SETTING) != 1:
        fail(f"'{SETTING}' occurs {top.count(SETTING)} times in rtl/galatia_sync.sv")
    os.makedirs(out, exist_ok=True)
    print(f"taps_bench: runs {' '.join(TESTS)} at TAPS {' and '.join(map(str, TAPS))}, "
          f"+period_ns={period:g}", flush=True)

    # Build and run each setting
    failures = 0
    with concurrent.futures.ThreadPoolExecutor(len(TAPS)) as pool:
        jobs = [(taps, pool.submit(build_and_run, f"taps_{taps}", design, rtl_files, period, out, "galatia_sync.sv",
                                   SETTING, f"parameter int TAPS = {taps}",
                                   runs=[f"+test={test} +taps={taps}" for test in TESTS]))
                for taps in TAPS]
        for taps, job in jobs:
            failed, text = job.result()
            if failed is False:
                print(f"PASS      TAPS {taps}: every run passed", flush=True)
            else:
                failures += 1
                print(f"FAIL      TAPS {taps}: {text}", flush=True)
    if failures:
        fail(f"{failures} of {len(TAPS)} settings failed (logs in {out})")
    print(f"TAPS BENCH PASS: {' '.join(TESTS)} at TAPS {' and '.join(map(str, TAPS))}", flush=True)


if __name__ == "__main__":
    main()
