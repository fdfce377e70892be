#!/usr/bin/env python3
"""Targeted mutants of the error interrupt logic

Usage: scripts/irq_mutants.py [MUTANT_LIST] [OUT]
"""
import concurrent.futures
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DESIGN = os.path.join(ROOT, os.environ.get("DESIGN_JSON", "design.json"))
RUNS = ["+test=error_irq", "+test=overflow", "+test=registers", "+test=resets"]
SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                    "sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v")
CELLS = os.path.join(ROOT, "tests/cases/bench_cell_models.sv")
RUN_SECONDS = 300
JOBS = int(os.environ.get("IRQ_MUTANT_JOBS", "4"))


def fail(message):
    print("IRQ MUTANTS FAIL: " + message, flush=True)
    sys.exit(1)


def read_mutants(path):
    mutants = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 4:
                fail(f"{path}:{number}: expected 4 tab-separated fields, found {len(fields)}")
            name, file, old, new = fields
            mutants.append((name, file, old.replace("\\n", "\n"), new.replace("\\n", "\n")))
    if not mutants:
        fail(f"no mutant in {path}")
    return mutants


def read_design(path):
    design = json.load(open(path))
    rtl = [file for file in design["files"] if file.startswith("rtl/")]
    if not rtl:
        fail(f"{os.path.relpath(path, ROOT)} names no file under rtl/")
    missing = [file for file in design["files"] + design["bench"]["files"]
               if not os.path.isfile(os.path.join(ROOT, file))]
    if missing:
        fail(f"missing {' '.join(missing)}")

    # Run the bench at the first clock's period, as sign-off does
    period = design["clocks"][0]["period_ns"]
    if not isinstance(period, (int, float)) or period <= 0:
        fail(f"no period for {design['clocks'][0]['port']} in {os.path.relpath(path, ROOT)}")
    return design, rtl, period


def build_and_run(name, design, rtl_files, period, out, file=None, old=None, new=None, runs=RUNS):
    """Copy the design's RTL, apply one change, build and run. Returns (killed, text)."""
    work = os.path.join(out, name)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    # Copy the RTL files that the design names
    for path in rtl_files:
        os.makedirs(os.path.dirname(os.path.join(work, path)), exist_ok=True)
        shutil.copyfile(os.path.join(ROOT, path), os.path.join(work, path))

    # Apply the change
    if file is not None:
        target = os.path.join(work, "rtl", file)
        text = open(target).read()
        open(target, "w").write(text.replace(old, new))

    # Build the bench as a plain functional simulation
    files = [os.path.join(work if path in rtl_files else ROOT, path) for path in design["files"]]
    bench = [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    includes = ["-I" + os.path.join(ROOT, folder) for folder in design["bench"].get("inc", [])]
    includes += ["-I" + os.path.join(ROOT, folder) for folder in design.get("inc", [])]
    includes += ["-I" + os.path.join(work, "rtl")]
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
               "-DUNIT_DELAY=", "--Mdir", os.path.join(work, "obj"), "--cc", "--main", "--exe", "--build",
               "-j", "1", "--prefix", "Vbench", "--top-module", design["bench"]["top"], "-o", "bench",
               "--x-initial", "unique", "--x-assign", "unique"] + includes + [SRAM, CELLS] + files + bench
    with open(os.path.join(work, "build.log"), "w") as log:
        built = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        return None, "the bench did not build (build.log)"

    # Run until one run fails
    for run in runs:
        label = run.split()[0].split("=")[1]
        try:
            result = subprocess.run([os.path.join(work, "obj", "bench"), "+verilator+seed+1", *run.split(),
                                     f"+period_ns={period:g}"], cwd=ROOT, capture_output=True, text=True,
                                    timeout=RUN_SECONDS)
        except subprocess.TimeoutExpired:
            return None, f"run {label} timed out after {RUN_SECONDS} s"
        open(os.path.join(work, f"{label}.log"), "w").write(result.stdout + result.stderr)
        if "BENCH PASS" not in result.stdout:
            first = next((line for line in (result.stdout + result.stderr).splitlines()
                          if "FAIL" in line or "%Error" in line or "Assertion failed" in line), "no BENCH PASS")
            return True, f"killed by {label}: {first.strip()[:160]}"
    return False, "survived all runs"


def main():
    mutant_list = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "tests/cases/error_irq_mutants.tsv")
    out = os.path.abspath(sys.argv[2] if len(sys.argv) > 2 else os.path.join(ROOT, "build/irq_mutants"))
    if shutil.which("verilator") is None:
        fail("verilator not found")
    if not os.path.isfile(DESIGN):
        fail(f"missing design description {os.path.relpath(DESIGN, ROOT)}")
    if not os.path.isfile(CELLS):
        fail(f"missing {os.path.relpath(CELLS, ROOT)}")
    if not os.path.isfile(SRAM):
        fail(f"missing SRAM model {SRAM}")
    design, rtl_files, period = read_design(DESIGN)
    mutants = read_mutants(mutant_list)

    # Require each mutant's text exactly once in a file of the design
    for name, file, text, _ in mutants:
        if "rtl/" + file not in rtl_files:
            fail(f"mutant {name}: rtl/{file} is not one of the files of {os.path.relpath(DESIGN, ROOT)}")
        count = open(os.path.join(ROOT, "rtl", file)).read().count(text)
        if count != 1:
            fail(f"mutant {name}: the text to replace occurs {count} times in rtl/{file}")
    os.makedirs(out, exist_ok=True)
    print(f"irq_mutants: {len(mutants)} mutants from {os.path.relpath(mutant_list, ROOT)}, "
          f"{len(rtl_files)} RTL files from {os.path.relpath(DESIGN, ROOT)}", flush=True)
    print(f"irq_mutants: runs {' '.join(RUNS)} at +period_ns={period:g}, {JOBS} jobs", flush=True)

    # Require the unmutated design to pass every run
    killed, text = build_and_run("unmutated", design, rtl_files, period, out)
    if killed is not False:
        fail(f"the unmutated design does not pass: {text}")
    print("irq_mutants: unmutated design passes every run", flush=True)

    # Run the mutants
    failures = 0
    with concurrent.futures.ThreadPoolExecutor(JOBS) as pool:
        jobs = [(mutant[0], pool.submit(build_and_run, mutant[0], design, rtl_files, period, out, *mutant[1:]))
                for mutant in mutants]
        for name, job in jobs:
            killed, text = job.result()
            if killed is True:
                print(f"KILLED    {name}: {text}", flush=True)
            elif killed is False:
                failures += 1
                print(f"SURVIVED  {name}: {text}", flush=True)
            else:
                failures += 1
                print(f"ERROR     {name}: {text}", flush=True)
    if failures:
        fail(f"{failures} of {len(mutants)} mutants not killed")
    print(f"IRQ MUTANTS PASS: {len(mutants)} of {len(mutants)} mutants killed", flush=True)


if __name__ == "__main__":
    main()
