#!/usr/bin/env python3
"""Targeted mutants of the release 1.1 error interrupt logic.

Usage: scripts/irq_mutants.py [MUTANT_LIST] [OUT]

Reads the mutant list (default tests/cases/error_irq_mutants.tsv), applies each
mutant to a copy of the patched RTL named by the design description DESIGN_JSON
(default build/error_irq/src/design.json),
builds the bench with Verilator as a plain functional simulation and runs the
bench runs that reach the new logic (error_irq, overflow, registers, resets).
A mutant is killed when a run ends without BENCH PASS. The script first runs
the unmutated copy, which must pass every run. It prints one line per mutant and
ends IRQ MUTANTS PASS only when the unmutated copy passes and every mutant is
killed; a mutant whose text is not found exactly once, a build that fails, or a
run that times out ends IRQ MUTANTS FAIL.

The sign-off command's own mutant check draws its sample from the whole design;
this probe is the project's own and aims at the new logic only.
"""
import concurrent.futures
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DESIGN = os.path.join(ROOT, os.environ.get("DESIGN_JSON", "build/error_irq/src/design.json"))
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


def build_and_run(name, design, src, out, file=None, old=None, new=None):
    """Copy the patched RTL, apply one change, build and run. Returns (killed, text)."""
    work = os.path.join(out, name)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    rtl = os.path.join(work, "rtl")
    shutil.copytree(os.path.join(src, "rtl"), rtl)
    if file is not None:
        target = os.path.join(rtl, file)
        if not os.path.isfile(target):
            return None, f"no file rtl/{file}"
        text = open(target).read()
        if text.count(old) != 1:
            return None, f"the text to replace occurs {text.count(old)} times in rtl/{file}"
        open(target, "w").write(text.replace(old, new))
    files = []
    for path in design["files"]:
        rel = os.path.relpath(os.path.join(ROOT, path), os.path.join(ROOT, src))
        files.append(os.path.join(work, rel) if rel.startswith("rtl/") else os.path.join(ROOT, path))
    bench = [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    includes = ["-I" + os.path.join(ROOT, folder) for folder in design["bench"].get("inc", [])]
    includes += ["-I" + rtl]
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
               "-DUNIT_DELAY=", "--Mdir", os.path.join(work, "obj"), "--cc", "--main", "--exe", "--build",
               "-j", "1", "--prefix", "Vbench", "--top-module", design["bench"]["top"], "-o", "bench",
               "--x-initial", "unique", "--x-assign", "unique"] + includes + [SRAM, CELLS] + files + bench
    with open(os.path.join(work, "build.log"), "w") as log:
        built = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        return None, "the bench did not build (build.log)"
    for run in RUNS:
        label = run.split("=")[1]
        try:
            result = subprocess.run([os.path.join(work, "obj", "bench"), "+verilator+seed+1", run,
                                     "+period_ns=12.121"], cwd=ROOT, capture_output=True, text=True,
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
        fail(f"missing {os.path.relpath(DESIGN, ROOT)} (make irq-src)")
    if not os.path.isfile(CELLS):
        fail(f"missing {os.path.relpath(CELLS, ROOT)}")
    if not os.path.isfile(SRAM):
        fail(f"missing SRAM model {SRAM}")
    design = json.load(open(DESIGN))
    src = os.path.relpath(os.path.dirname(DESIGN), ROOT)
    mutants = read_mutants(mutant_list)
    os.makedirs(out, exist_ok=True)
    print(f"irq_mutants: {len(mutants)} mutants from {os.path.relpath(mutant_list, ROOT)}, runs {' '.join(RUNS)}",
          flush=True)

    killed, text = build_and_run("unmutated", design, src, out)
    if killed is not False:
        fail(f"the unmutated copy does not pass: {text}")
    print("irq_mutants: unmutated copy passes every run", flush=True)

    failures = 0
    with concurrent.futures.ThreadPoolExecutor(JOBS) as pool:
        jobs = [(mutant[0], pool.submit(build_and_run, mutant[0], design, src, out, *mutant[1:]))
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
