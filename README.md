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

The grade's routed design (run f1 at e99d6e6): four ring SRAMs on the west, the two pilot SRAMs on the
east with the pilot logic and all east pins in the gap between them, and the logic
coloured by unit (pilot estimator green, interpolator purple, derotator cyan, slot
synchronizer yellow, FIFO red, register port blue). The spare cell groups are marked
in `runs/grade-routed-spares.png`.

## Status

Release 2.0, the 90 MHz grade, is signed off. `make signoff` in a fresh clone with an
empty build folder (run f1, 8 threads, `BACKEND_CORES=8 ROUTE_CORES=8`) built the
layout at 6535362, and after the closure change of dbb5190 and e99d6e6 ran again in
that clone at e99d6e6, which redid the change stage onwards. It ended `SIGNOFF PASS
galatia_sync_90: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults,
record`, with every own check passing. `signoff run signoff/galatia_sync_90.toml
--release` on that build ended `SIGNOFF PASS galatia_sync_90: 29 passed`. The pending
list is empty. The record is `runs/grade-repairs.rst`.

| Target | Specification | Grade, run f1 at e99d6e6 |
|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS: 28 passed, none failed; release run 29 passed |
| Setup, all modes and corners | no negative slack | +0.696 ns, bins at ss (func and capture) |
| Hold, all modes and corners | no negative slack | +0.094 ns at ff in capture; +0.122 ns at ff in shift |
| East-edge ports against the neighbor clock (3.5 / 1.91 / 1.27 ns at ss / tt / ff) | met at every corner | bins setup +0.694 / +1.712 / +2.136, bins shift hold +0.468 / +0.230 / +0.133, estimates' output hold +0.634 / +0.245 / +0.112 ns |
| Slew at ss | at most 0.75 ns | 0 pins over, worst 0.720 ns |
| Symbol throughput / estimate latency | at most 4,200 cycles / exactly 29 | 4,124 / 29 (bench) |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | pass on dfc454d; survivors 106 and 109 (see below) |
| core_clk insertion / skew | 3.5 / 0.5 ns | 3.312 / 0.270 ns at ss, 1.815 / 0.178 at tt, 1.216 / 0.144 at ff |
| smp_clk insertion / skew | 3.5 / 0.8 ns | 3.224 / 0.495 ns at ss, 1.810 / 0.304 at tt, 1.209 / 0.207 at ff |
| Spare cells | about 1% of the cell area, one group per 150 to 200 um of each domain | 56 groups, 616 cells, 0.89% (`SPARE REPORT PASS`) |
| Scan chains | 8, each in one domain, within 10% | 5,878 flops in chains of 814 to 815 (core, smp) and 176 (reg); shift simulation passes |
| DRC, LVS, antennas, routing, IR drop, crossings, equivalence, gate-level simulation | clean | pass; IR drop 0.157% |
| Power at tt, workload | reported | 120.12 mW |
| OCC pulses, four-state reset, repairs at TAPS 4 and 6, interrupt mutant probe | pass | pass |
| Hand-off views | built, pin check passes | `make views` on f1's build: `VIEWS CHECK PASS`, `READBACK CHECK PASS` (18 figures within 0.01 ns of sign-off) |

The grade's rows of `runs/signoff.csv` were written by f1's recording run. Four RTL
faults were mended, each with a case of the bench run `repairs` that fails on the old
RTL (design review DR-29 to DR-32). The east-edge ports are timed against one model
of the neighbor's clock at each corner (DR-33), and the hand-off constraints are
written for each mode and corner (DR-34). The closure change swaps the bin port
buffers to clkdlybuf4s50_1 for the bins' shift hold at ff. No engineering change or
metal-change script was left that the new layout does not use.

Open or weak:

- Surviving mutants: `rtl/reg_bridge.sv:60` (the bridge's address load inverted),
  which no pin shows since the bridge loads its fields a cycle before its request
  rises and holds them until the answer, and `rtl/pilot_sequence.sv:91`, which changes
  a flop only in the first cycle after reset.
- The mend of the core-reset fault acts once the core's flag reaches the smp domain, 2
  to 3 smp_clk cycles after the fall; a marker inside that time still applies the
  update (the specification says so).
- The bench's reference takes an smp reset as cancelling an open window, which the
  design does not do; no bench case covers an open window across an smp reset. The
  reference also clears `locked` on `CTRL.acquire`, which the bench does not check.
- The repairs run covers its listed abort positions and idle counts, not all of them,
  and TAPS 4 and 6 only through `scripts/taps_bench.py`, which builds a copy of the top
  with its default changed.
- Duplicated code: the port-flop walk stands in both `flow/post_global_place.tcl`
  and `scripts/check_floorplan.tcl`, the delay-cell choice in the root and scan_clk
  loops of `flow/post_cts.tcl`, and two walks of `flow/pre_cts.tcl`, as `duplicates`
  lists them.
- No chip top has read the hand-off views.

RTL: the grade's RTL changed after its freeze at 6081c52 only for the four faults of
DR-29 to DR-32 (commits 273549f and 30fb564), each with its failing test.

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
| `make ci` | the test command: the grade's function checks (lock, design, bench, coverage, mutants), model checks, OCC pulse simulation, the repairs run at TAPS 4 and 6, flow through global placement with the design and floorplan checks, early sign-off |
| `make place` | synthesis, floorplan, scan swap, global placement (with the east port flops moved beside their pins and the bin port buffers set), spare cell groups, repair and detailed placement, with a database after each stage under `build/flow` |
| `make gds` | after `make place`: clock trees, global routing, detailed routing, fill and the GDS, with a database after each stage |
| `make eco-gds` | after the base variant's routing: the engineering change on the routed database, in two rounds with a stamp each (`flow/eco.mk`). First round (`flow/eco_slew.tcl`): extraction at the kit's maximum and minimum rules, repeaters along the route of each net over the slew target, stronger drivers, the changed nets routed again, antennas repaired. Second round (`flow/eco.tcl`): extraction of that result, drivers (logic gates, muxes, flops, buffers) of nets still over the target strengthened in rounds until no new slow net appears, clock balance that leaves the port groups' leaves alone, setup repair by sizing and pin swaps, hold repair, the changed nets routed again, antennas repaired; then fill, extraction at the kit's maximum rules and the GDS of the eco variant, which sign-off reads |
| `make signoff` | every stage from a clean checkout, then `signoff run signoff/galatia_sync_90.toml` and the project's own checks (floorplan and scan targets, clock insertion and skew at each corner on its own extraction, spare cell report, scan shift, OCC pulses on the RTL and on the final netlist at ss, tt and ff, four-state reset, the repairs run at TAPS 4 and 6, mutant probe of the error interrupt logic), each to its report under `build/signoff`; `SIGNOFF_RECORD=1` renews `runs/signoff.csv` |
| `make release-1.0`, `make release-1.1` | a released version from its own commit, with its own sign-off and the comparison with its recorded sums (section Released versions) |
| `make port-timing` | worst setup and hold of the bin, estimate and time-sample ports at ss, tt and ff on the placed design, one session a corner, ideal clocks; `PORT_TREE=1 scripts/port_timing.sh DATABASE VIEWS REPORT` times a built tree on propagated clocks |
| `make image`, `make image-spares`, `make final-image`, `make final-image-spares` | layout pictures of the placed and the final design, with the units coloured or the spare cell groups marked |
| `make spare-report` | each spare group's place, cells and nearest domain on the final database, with its faults |
| `make clock-report` | insertion delay, skew and east port paths of the routed trees at each corner |
| `make pin-moves` | the table of pins moved since release 1.1 (`doc/pin_moves.inc`), from `make release-1.1`'s floorplan |
| `make taps-bench` | the bench run `repairs` with the top built at TAPS 4 and at TAPS 6 (`scripts/taps_bench.py`), since the bench itself may not override the parameter and runs the design's TAPS 2 |
| `make irq-mutants` | the mutant probe of the error interrupt logic alone: the 17 mutants of `tests/cases/error_irq_mutants.tsv` on the RTL of `design.json` |
| `make cases` | regenerates the bench vectors in `tests/cases` from the reference model |
| `scripts/occ_pulse_sim.sh`, `scripts/reset_xcheck_sim.sh` | the OCC pulse simulation (512 captures, 2 s) and the four-state reset check (40 s) on the RTL of `design.json`. Each first holds its bench's clock periods to those of `design.json` |
| `scripts/occ_netlist_sim.sh FINAL_DIR FLOW_BUILD` | the OCC pulse simulation of the final netlist at ss, tt and ff, each corner on its own extraction (64 captures per corner) |
| `make sram-read` | each SRAM's worst read setup slack at the slow corner on the final database (estimates) |
| `make views` | after `make signoff`: GDS, LEF abstract, func Liberty at ss/tt/ff, netlists with and without supplies, SPEF per corner and flat SDC per mode and corner in `build/flow/handoff`, then the pin check across them and the read-back of each SDC on the hand-off netlist and SPEF against sign-off's worst setup and hold of its mode and corner (`scripts/check_readback.py`, within 0.01 ns) |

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
| repairs run at TAPS 4 and 6 | `python3 scripts/taps_bench.py build/ci/taps_bench` |
| flow through global placement, design and floorplan checks | `make ci-flow` |
| early sign-off on the placed database | `signoff run signoff/galatia_sync_90.toml --early ...` |

`.ci/run` passed in a fresh clone of e99d6e6 with an empty HOME (`2 passed, 0
failed`, test step 754 s, beside the grade's `--release` run and its views). CI does not route or sign off the layout: that is `make signoff`.
The four-state reset simulation, the scan shift simulation and the mutant probe of
the error interrupt logic run there too, not in CI.

The bench's runs take about a minute in sign-off's count, over its advice of 40 s,
because the `loop` run must pass a whole slot of 250,000 samples to reach the next
beacon (`runs/bench-time.rst`). Expect gatesim and mutants to take longer than the
advice assumes.
