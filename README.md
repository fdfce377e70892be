# Galatia-SYNC

Galatia-SYNC is the slot-synchronization and channel-estimation front end of a CMMB
demodulator. It finds the slot timing and fractional carrier offset of the 10 Msps
signal, derotates every sample and hands it to the FFT with a window marker, and
turns the bins that come back into a channel estimate for every used subcarrier,
exactly 29 core_clk cycles after each bin. It is one flat hard block in sky130
(sky130_fd_sc_hd) with six sky130_sram_2kbyte_1rw1r_32x512_8 macros, three
asynchronous functional clocks (core_clk behind an on-chip clock controller,
smp_clk at 40 MHz behind another, reg_clk at 27 MHz) and scan_clk. Releases 1.0 and
1.1 run core_clk at 82.5 MHz. The main line builds release 2.0, the 90 MHz grade
(core_clk 11.111 ns), with release 1.1's function.

![Routed design of the grade](runs/grade-routed.png)

The grade's routed design (fourth attempt, run a4): four ring SRAMs on the west, the two pilot SRAMs on the
east with the pilot logic and all east pins in the gap between them, and the logic
coloured by unit (pilot estimator green, interpolator purple, derotator cyan, slot
synchronizer yellow, FIFO red, register port blue). The spare cell groups are marked
in `runs/grade-routed-spares.png`.

## Status

Release 2.0, the 90 MHz grade, passes `signoff run signoff/galatia_sync_90.toml`:
`make signoff` in a fresh clone of 7ab2c4a with an empty build folder (8 threads,
`BACKEND_CORES=8 ROUTE_CORES=8`) ended `SIGNOFF PASS galatia_sync_90: 28 passed; not
applicable: lock, frozen, rebuilt, levels, faults, record`, and a second clone on 7
threads gave the same verdict (`runs/grade-fourth-attempt.rst`). The grade is **not
closed**: one own check misses. The own clock report gives smp_clk an insertion
delay of 3.522 ns at ss against the 3.5 ns that the specification allows (3.521 ns on
the 7-thread run). The floorplan check failed in that run on a fault of its own
(its walk from a bin pin did not pass the clkdlybuf4s25_1 port buffers); fixed in
34c1fc3, it passes on the same placement. Every other own check passed.

| Target | Specification | Grade, fourth attempt (a4, 7ab2c4a) |
|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS: 28 passed, none failed |
| Setup, all modes and corners | no negative slack | +0.042 ns, bins at ff (func and capture); +1.004 ns at ss |
| Hold, all modes and corners | no negative slack | +0.018 ns, bins at ff in shift; +0.078 ns at ff in func |
| Slew at ss | at most 0.75 ns | 0 pins over, worst 0.689 ns |
| Placed core_clk setup at ss, ideal clocks | at least +0.8 ns and the placement-to-sign-off loss | +1.474 ns against a loss of 0.182 ns (first full pass) |
| Symbol throughput / estimate latency | at most 4,200 cycles / exactly 29 | 4,124 / 29 (bench) |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.11% / 98.71%; 30 of 30 and 18 of 20 |
| core_clk insertion / skew | 3.5 / 0.5 ns | 3.430 / 0.353 ns at ss, 1.858 / 0.175 at tt, 1.237 / 0.122 at ff |
| smp_clk insertion / skew | 3.5 / 0.8 ns | **3.522** / 0.661 ns at ss (misses), 1.962 / 0.385 at tt, 1.296 / 0.250 at ff |
| Spare cells | about 1% of the cell area, one group per 150 to 200 um of each domain | 56 groups, 616 cells, 0.90% (`SPARE REPORT PASS`) |
| Scan chains | 8, each in one domain, within 10% | 5,864 flops: 807 to 808 (core), 819 to 820 (smp), 176 (reg); shift simulation passes |
| Floorplan | no core_clk path round a macro | 0 detours (check run again at 34c1fc3 on a4's placement) |
| DRC, LVS, antennas, routing, IR drop, crossings, equivalence, gate-level simulation | clean | pass; IR drop 0.157% |
| Power at tt, workload | reported | 120.25 mW |
| OCC pulses, four-state reset, interrupt mutant probe | pass | pass; 17 of 17 mutants killed |
| Hand-off views | built, pin check passes | `make views` on a4's build: `VIEWS CHECK PASS` |

The grade's rows of `runs/signoff.csv` were written by a4's recording run. Then
`signoff run signoff/galatia_sync_90.toml --release` ran once on a4's build and ended
`SIGNOFF PASS galatia_sync_90: 29 passed; not applicable: lock, frozen, rebuilt,
levels, faults` (record: 17 of 17 figures within 2% of the recorded rows; lock is not
applicable in a clone).

Closed for the grade: the locked bench and limits (lock, design and bench at
11.111 ns), the constraints derived again from 11.111 ns (DR-26), the retimed pilot
estimator (`runs/grade-rtl-retiming.rst`), the floorplan with the pilot logic
between the pilot stores and no core_clk path round a macro
(`runs/grade-floorplan.rst`), the spare cell groups with their report and the scan
check's own rule for them (`runs/grade-spare-cells.rst`), the region-tap clock tree
with the bins' fast-corner window closed in every mode (`runs/grade-clock-tree.rst`,
`runs/grade-third-attempt.rst`, `runs/grade-fourth-attempt.rst`), release 1.1 rebuilt
from its commit, and release 1.0 from its own, each with its recorded sums (section
Released versions).

Open for the grade:

- smp_clk insertion at ss, 0.022 ns over the 3.5 ns limit (own clock report). The
  latest sinks are the 24 registers of one region above the ring SRAMs, whose routed
  feed up the column beside the SRAMs takes 0.73 ns per 900 um repeater stage at ss;
  the next region comes 0.34 ns earlier. A shorter repeater spacing on that feed was
  not tried. The third attempt, with the same tree code, had 3.468 ns.
- A `make signoff` from a clean checkout with every own check passing has not been
  run: the clean runs were of 7ab2c4a, before the floorplan check's fix.
- Duplicated code: the port-flop walk stands in both `flow/post_global_place.tcl`
  and `scripts/check_floorplan.tcl`, the delay-cell choice in the root and scan_clk
  loops of `flow/post_cts.tcl`, and two walks of `flow/pre_cts.tcl` (lines 120 to
  144), as `duplicates` lists them.
- The comparisons of the retimed modules against their previous versions ran in
  harnesses that are not in the repository. A new surviving control mutant,
  `rtl/pilot_sequence.sv:91`, changes a flop only in the first cycle after reset.

RTL freeze: the grade's RTL under `rtl/` is frozen at commit 6081c52, the last RTL
change, after the first full pass. Each RTL change after release 1.1 has its path in
`runs/grade-rtl-retiming.rst`. A later RTL change needs a reason from a report, a
review or a failing test.

## Released versions

Releases 1.0 and 1.1 are signed off at 82.5 MHz and are built from their own
commits: release 1.0 from a2de82e, release 1.1 from 77d8b6e, whose `make signoff`
builds release 1.0 first and then the change on it. `make release-1.0` and
`make release-1.1` check the commit out into a worktree under `build/releases`,
run that commit's own `make signoff` in a build folder of its own, and compare the
final databases with the recorded sums (`make release-1.0-sums` and
`release-1.1-sums` compare an existing build alone). Each takes that commit's thread
counts (8 for the flow, 12 for detailed routing), on which the sums depend.

| Run | Result |
|---|---|
| `make release-1.1` in a fresh clone of 3bc2935, empty build folder, beside other runs (2 h 19 min) | `eco/6_final.odb` e26e30905f13a8c1bf63f45c9d48bdbb, `base/6_final.odb` 7513b01bcb11b8f9428941c538d28e81, `error_irq/6_final.odb` 2e0fc68af612daba3fa8550c786c0afa, each as recorded; `SIGNOFF PASS galatia_sync: 29 passed` and `SIGNOFF PASS galatia_sync-error_irq: 30 passed` (lock not applicable in the clone), every own check passing. The sum comparison itself failed on its first run, since the old argument list left the recorded sums empty; the compare was rewritten and passed on that build |
| `make release-1.0` in the same clone at 649ddbe, beside other runs (1 h 45 min) | `eco/6_final.odb` e26e30905f13a8c1bf63f45c9d48bdbb and `base/6_final.odb` 7513b01bcb11b8f9428941c538d28e81, each as recorded; `SIGNOFF PASS galatia_sync: 29 passed` (lock not applicable in the clone), every own check passing |

The files that only built those releases (the change scripts of release 1.1, its
make targets and configuration, and release 1.0's configuration) have left the main
line. Release 1.1's `ID` register reads 0x47530101, and the grade keeps it, since
the locked bench expects that value, so firmware cannot tell the two apart by `ID`.

## Documents

| Document | Content |
|---|---|
| `doc/interface.rst` | ports, registers and the bit-accurate behaviour: the specification |
| `doc/plan.rst` | units, clocks and modes, floorplan, sizes and budgets |
| `doc/design_review.rst` | review cases, their fixes and the tests that cover them |
| `doc/integration.rst` | outline, pins, supplies, clocks, resets, test and port budgets for chip integration |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off), Yosys with read_slang, OpenROAD and the OpenROAD flow scripts (`FLOW_HOME`),
Verilator 5, Icarus Verilog, KLayout, Python 3 with numpy, and the sky130A PDK with
sky130_fd_sc_hd and sky130_sram_macros under `PDK_ROOT`. `scripts/install_deps.sh`
installs the Debian and PyPI packages and checks for the rest.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: the grade's function checks (lock, design, bench, coverage, mutants), model checks, OCC pulse simulation, flow through global placement with the design and floorplan checks, early sign-off |
| `make place` | synthesis, floorplan, scan swap, global placement (with the east port flops moved beside their pins and the bin port buffers set), spare cell groups, repair and detailed placement, with a database after each stage under `build/flow` |
| `make gds` | after `make place`: clock trees, global routing, detailed routing, fill and the GDS, with a database after each stage |
| `make eco-gds` | after the base variant's routing: the engineering change on the routed database, in two rounds with a stamp each (`flow/eco.mk`). First round (`flow/eco_slew.tcl`): extraction at the kit's maximum and minimum rules, repeaters along the route of each net over the slew target, stronger drivers, the changed nets routed again, antennas repaired. Second round (`flow/eco.tcl`): extraction of that result, drivers (logic gates, muxes, flops, buffers) of nets still over the target strengthened in rounds until no new slow net appears, clock balance that leaves the port groups' leaves alone, setup repair by sizing and pin swaps, hold repair, the changed nets routed again, antennas repaired; then fill, extraction at the kit's maximum rules and the GDS of the eco variant, which sign-off reads |
| `make signoff` | every stage from a clean checkout, then `signoff run signoff/galatia_sync_90.toml` and the project's own checks (floorplan and scan targets, clock insertion and skew at each corner on its own extraction, spare cell report, scan shift, OCC pulses on the RTL and on the final netlist at ss, tt and ff, four-state reset, mutant probe of the error interrupt logic), each to its report under `build/signoff`; `SIGNOFF_RECORD=1` renews `runs/signoff.csv` |
| `make release-1.0`, `make release-1.1` | a released version from its own commit, with its own sign-off and the comparison with its recorded sums (section Released versions) |
| `make port-timing` | worst setup and hold of the bin, estimate and time-sample ports at ss, tt and ff on the placed design, one session a corner, ideal clocks; `PORT_TREE=1 scripts/port_timing.sh DATABASE VIEWS REPORT` times a built tree on propagated clocks |
| `make image`, `make image-spares`, `make final-image`, `make final-image-spares` | layout pictures of the placed and the final design, with the units coloured or the spare cell groups marked |
| `make spare-report` | each spare group's place, cells and nearest domain on the final database, with its faults |
| `make clock-report` | insertion delay, skew and east port paths of the routed trees at each corner |
| `make pin-moves` | the table of pins moved since release 1.1 (`doc/pin_moves.inc`), from `make release-1.1`'s floorplan |
| `make irq-mutants` | the mutant probe of the error interrupt logic alone: the 17 mutants of `tests/cases/error_irq_mutants.tsv` on the RTL of `design.json` |
| `make cases` | regenerates the bench vectors in `tests/cases` from the reference model |
| `scripts/occ_pulse_sim.sh`, `scripts/reset_xcheck_sim.sh` | the OCC pulse simulation (512 captures, 2 s) and the four-state reset check (40 s) on the RTL of `design.json`. Each first holds its bench's clock periods to those of `design.json` |
| `scripts/occ_netlist_sim.sh FINAL_DIR FLOW_BUILD` | the OCC pulse simulation of the final netlist at ss, tt and ff, each corner on its own extraction (64 captures per corner) |
| `make sram-read` | each SRAM's worst read setup slack at the slow corner on the final database (estimates) |
| `make views` | after `make eco-gds`: GDS, LEF abstract, func Liberty at ss/tt/ff, netlists with and without supplies, SPEF per corner and flat SDC per mode in `build/flow/handoff`, then the pin check across them |

`build/` may be a link to a folder elsewhere. A stage is redone when the content of
its inputs changes. Pass thread counts (`BACKEND_CORES`, `ROUTE_CORES`) and other
settings in the environment, not on make's command line: the stage stamps include
command-line variables, so a variable there rebuilds every stage.

## Continuous integration

`.ci/run` installs what the checks use (`scripts/install_deps.sh`) and runs `make ci`:

| Step | Command |
|---|---|
| function checks of the grade | `signoff run signoff/galatia_sync_90.toml --only lock,design,bench,coverage,mutants -j 8` |
| model checks | `python3 model/test_model.py` |
| OCC pulse simulation | `scripts/occ_pulse_sim.sh` |
| flow through global placement, design and floorplan checks | `make ci-flow` |
| early sign-off on the placed database | `signoff run signoff/galatia_sync_90.toml --early ...` |

`.ci/run` passed in a fresh clone of 34c1fc3 with an empty HOME (`2 passed, 0
failed`, test step 697 s, beside the grade's `--release` run and its views), and
before that in fresh clones of 649ddbe and 3b08fb9 (529 s and 532 s). CI does not route or sign off the layout: that is `make signoff`.
The four-state reset simulation, the scan shift simulation and the mutant probe of
the error interrupt logic run there too, not in CI.

The bench's runs take about a minute in sign-off's count, over its advice of 40 s,
because the `loop` run must pass a whole slot of 250,000 samples to reach the next
beacon (`runs/bench-time.rst`). Expect gatesim and mutants to take longer than the
advice assumes.
