# Galatia-SYNC

Galatia-SYNC is the slot-synchronization and channel-estimation front end of a CMMB
demodulator. It finds the slot timing and fractional carrier offset of the 10 Msps
signal, derotates every sample and hands it to the FFT with a window marker, and
turns the bins that come back into a channel estimate for every used subcarrier,
exactly 29 core_clk cycles after each bin. It is one flat hard block in sky130
(sky130_fd_sc_hd) with six sky130_sram_2kbyte_1rw1r_32x512_8 macros, three
asynchronous functional clocks (core_clk at 82.5 MHz behind an on-chip clock
controller, smp_clk at 40 MHz behind another, reg_clk at 27 MHz) and scan_clk.

![Routed design](runs/routed.png)

The routed design: four ring SRAMs on the west, two pilot SRAMs on the east, and
the logic coloured by unit (pilot estimator green, interpolator purple, derotator
cyan, slot synchronizer yellow, FIFO red, register port blue).

## Status

The block is not signed off. The sixth full pass rebuilt it from synthesis in a
build folder that began empty (`make eco-gds sram-read` from commit 32d5dbe, the
engineering change run again at commits ef1e173 and 2f6d2cb after two faults that
it met), and `signoff run signoff/galatia_sync.toml --record` read the change's
database at commit bec6b1a; the project's own checks ran on the same database in
`make signoff` (`runs/sixth-full-pass.rst`). Sign-off reads the engineering
change's database.

RTL freeze: the RTL under `rtl/` is frozen at commit 4be33a2. No pass has called
for an RTL change. A later RTL change needs a reason from a report, a review or a
failing test.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Symbol throughput, first bin to last estimate | at most 4,200 cycles | 4,124 | bench `workload` |
| Estimate latency, every bin | exactly 29 cycles | 29 (shortest and longest) | bench `workload` |
| Sign-off verdict | SIGNOFF PASS | FAIL: 26 checks pass; routing (8 nets on met5), slack and electrical fail, and stand in `signoff/pending` | sixth-full-pass |
| Setup, all modes and corners | no negative slack | **-0.088 ns** (func and capture, ss), 2 endpoints in the pilot rotation's first stage | sixth-full-pass |
| Hold and output hold, all modes and corners | no negative slack | +0.065 ns worst, pass | sixth-full-pass |
| DRC, LVS, antennas, routing | clean | DRC, LVS 10 of 10 and antenna pass; routing fails on 8 nets with 1,467 um of signal wire on met5 from the engineering change | sixth-full-pass |
| Crossings, constrained, exceptions, SDC | clean in every mode, capture included | pass | sixth-full-pass |
| Clock checks (port skew, clock-pin slew at tt) | within sign-off's bounds | pass, 27 of 27 items | sixth-full-pass |
| Slew at ss | at most 0.75 ns | **1.381 ns** on the upper pilot store's write data, 113 pins over (2 at tt) | sixth-full-pass |
| SRAM output load | at most 27.56 fF | within the limit | sixth-full-pass |
| Static IR drop and power | 3% per rail, fed at the met5 strap ends | pass; 114.89 mW on the workload | sixth-full-pass |
| Size | plan 37,000 cells, bar 74,000 | 54,724 cells synthesized, pass | sixth-full-pass |
| Outline | die 4,605,000 to 4,652,000 um2, 1.4 tall to 1 wide | 1,825.74 x 2,547.88 um, 4,651,766 um2; 46.06% at the start | sixth-full-pass |
| Scan chains | 8, each in one domain, within 10% | 8 chains of 5,623 flops; shift simulation of the final database passes, 7,417 bits | sixth-full-pass |
| core_clk insertion / skew at ss | 3.5 / 0.5 ns | 3.216 / **0.519 ns** | sixth-full-pass (own clock report) |
| smp_clk insertion / skew at ss | 3.5 / 0.8 ns | 3.355 / 0.564 ns | sixth-full-pass (own clock report) |
| Clock targets at tt and ff | as above | met (core 1.824 / 0.352 at tt, 1.240 / 0.249 at ff) | sixth-full-pass (own clock report) |
| Global routing | no overflow | 0, no congested route | sixth-full-pass |
| Detailed routing | no violation | 0 in the base route and in the engineering change | sixth-full-pass |
| SRAM read slack at ss | positive (estimate) | +4.677 ns worst (upper pilot store) | sixth-full-pass (`make sram-read`) |
| OCC pulses | two at the functional period, no runt | 512 captures pass on the RTL; on the final netlist 64 captures per corner pass at ss and ff | sixth-full-pass |
| Four-state reset | no unknown control output | 22,720 samples pass | sixth-full-pass |
| Coverage, bench | 90% of lines and branches | pass | sixth-full-pass |
| Mutants | 26 of 30 and 14 of 20 caught | pass | sixth-full-pass |
| Register match to the RTL | every register | pass (7 of 7 items; top-level repair buffers named into their module) | sixth-full-pass |

Open, each with its figure and cause in `signoff/pending`: the setup miss of 0.088 ns
in the pilot rotation's first stage, the 8 nets that the engineering change routed on
met5 (its detailed router's guide processing stopped on an assertion with met4 as the
top layer), the 113 slew pins on the upper pilot store's write
data, whose repeaters the change placed over 500 um from the pins, and the own clock
report's core_clk skew of 0.519 ns at ss. Each of setup and slew has had three
attempts (fourth pass engineering change, fifth pass corner-extraction trials, sixth
pass engineering change), recorded in `runs/`. The release run
(`signoff run signoff/galatia_sync.toml --release`) ended `SIGNOFF FAIL` (27 checks pass; routing, slack and electrical fail) on the same databases, so the block is not released. `make views`
was not run on this database, and `doc/integration.rst` still gives the third pass's
figures.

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
| `make ci` | the test command: bench, mutants, model checks, own simulations, flow through global placement, early sign-off and the floorplan check |
| `make place` | synthesis, floorplan, scan swap, placement and repair, with a database after each stage under `build/flow` |
| `make gds` | after `make place`: clock trees, global routing, detailed routing, fill and the GDS, with a database after each stage |
| `make eco-gds` | after the base variant's routing: the engineering change on the routed database, in two rounds with a stamp each (`flow/eco.mk`). First round (`flow/eco_slew.tcl`): extraction at the kit's maximum and minimum rules in a session of its own, repeaters along the route round the SRAM halos of each net over the slew target (a buf_8 per 500 um, one clkbuf_16 in the middle of a clock net), stronger drivers, the changed nets routed again on met1 to met4, antennas repaired. Second round (`flow/eco.tcl`): extraction of that result, clock balance, setup repair by sizing and pin swaps, hold repair, the changed nets routed again, antennas repaired; then fill, extraction at the kit's maximum rules and the GDS of the eco variant, which sign-off reads |
| `make cases` | regenerates the bench vectors in `tests/cases` from the reference model |
| `make signoff` | every stage from a clean checkout, then `signoff run signoff/galatia_sync.toml` and the project's own scripts (floorplan and scan targets, clock insertion and skew, scan shift, OCC pulses on the RTL and on the final netlist, four-state reset), each to its report under `build/signoff`; `SIGNOFF_RECORD=1` renews `runs/signoff.csv` |
| `make sram-read` | each SRAM's worst read setup slack at the slow corner on the final database (estimates) |
| `make views` | after `make gds`: GDS, LEF abstract, func Liberty at ss/tt/ff, netlists with and without supplies, SPEF per corner and flat SDC per mode in `build/flow/handoff`, then the pin check across them |

`build/` may be a link to a folder elsewhere. A stage is redone when the content of
its inputs changes.

## Continuous integration

`.ci/run` installs what the checks use (`scripts/install_deps.sh`) and runs `make ci`:

| Step | Command | Time |
|---|---|---|
| function checks | `signoff run signoff/galatia_sync.toml --only lock,design,bench,coverage,mutants` | about 9 minutes with 8 jobs, most of it mutants |
| model checks | `python3 model/test_model.py` | 15 s |
| OCC pulse simulation | `scripts/occ_pulse_sim.sh` | a few seconds |
| flow through global placement, design and floorplan checks | `make ci-flow` | about 5 minutes |
| early sign-off on the placed database | `signoff run ... --early` | about 1 minute |

The whole run took 20 minutes 24 seconds on commit 490f90a in a clean clone with an empty HOME, while the flow ran beside it on 8 threads ('2 passed, 0 failed'; the lock comparison is not applicable outside the project's workspace). The four-state reset
simulation takes about 4 minutes and the scan shift simulation about 2, so both
run in `make signoff` rather than in CI.

With the flow running on most cores, the bench's ten runs took a median of 57 s of
CPU and at most 62 s over four suites, and 56 s in sign-off's own count (bench of
commit ab28200, `runs/bench-time.rst`). That is over sign-off's advice of 40 s, so
expect gatesim and mutants to take longer than the advice assumes. The runs
simulate 55.9 ms of the design, and the `loop` run alone 30.7 ms, because it must
pass a whole slot of 250,000 samples to reach the next beacon. Sign-off builds the
bench itself with the kit's SRAM model, and nearly all of the time goes to the
design and that model rather than to the bench. The 40 s cannot be reached without
shortening the `loop` run, which the bench keeps whole.
