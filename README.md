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

Sign-off passes on the eighth pass. Its database is the sixth full pass's routed
base variant (built from an empty build folder at commit 32d5dbe) taken through the
two-round engineering change of commit 4b744aa (`make eco-gds sram-read`, run 4 of
`runs/eco-slew.rst`). `SIGNOFF_RECORD=1 make signoff` at that commit ended
`SIGNOFF PASS galatia_sync: 29 passed`, with `signoff/pending` empty, and every own
check passed on the same database (`runs/eco-slew.rst`, section Eighth pass). Sign-off
reads the engineering change's database.

RTL freeze: the RTL under `rtl/` is frozen at commit 4be33a2. No pass has called
for an RTL change. A later RTL change needs a reason from a report, a review or a
failing test.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Symbol throughput, first bin to last estimate | at most 4,200 cycles | 4,124 | bench `workload` |
| Estimate latency, every bin | exactly 29 cycles | 29 (shortest and longest) | bench `workload` |
| Sign-off verdict | SIGNOFF PASS | PASS, 29 checks | eighth pass |
| Setup, all modes and corners | no negative slack | +0.008 ns worst (func and capture, ss, pilot rotation) | eighth pass |
| Hold and output hold, all modes and corners | no negative slack | +0.058 ns worst (shift, ff) | eighth pass |
| DRC, LVS, antennas, routing | clean | pass; no signal wire above met4 | eighth pass |
| Crossings, constrained, exceptions, SDC | clean in every mode, capture included | pass | eighth pass |
| Clock checks (port skew, clock-pin slew at tt) | within sign-off's bounds | pass; port skew 0.226 ns, clock-pin slew 123.8 ps | eighth pass |
| Slew at ss | at most 0.75 ns | 0 pins over, worst 0.682 ns | eighth pass |
| SRAM output load | at most 27.56 fF | within the limit | eighth pass |
| Static IR drop and power | 3% per rail, fed at the met5 strap ends | 0.157%; 115.75 mW on the workload | eighth pass |
| Size | plan 37,000 cells, bar 74,000 | 54,724 cells synthesized, pass | eighth pass |
| Outline | die 4,605,000 to 4,652,000 um2, 1.4 tall to 1 wide | 1,825.74 x 2,547.88 um, 4,651,766 um2; 46.06% at the start | eighth pass |
| Scan chains | 8, each in one domain, within 10% | 8 chains of 5,623 flops; shift simulation of the final database passes, 7,417 bits | eighth pass |
| core_clk insertion / skew at ss | 3.5 / 0.5 ns | 3.344 / 0.395 ns | eighth pass (own clock report) |
| smp_clk insertion / skew at ss | 3.5 / 0.8 ns | 3.355 / 0.563 ns | eighth pass (own clock report) |
| Clock targets at tt and ff | as above | met (core 1.903 / 0.298 at tt, 1.327 / 0.250 at ff) | eighth pass (own clock report) |
| Global routing | no overflow | 0, no congested route | sixth full pass (base variant) |
| Detailed routing | no violation | 0 in the base route and in both rounds of the change | sixth full pass, eighth pass |
| SRAM read slack at ss | positive (estimate) | +4.692 ns worst (lower pilot store) | eighth pass (`make sram-read`) |
| OCC pulses | two at the functional period, no runt | 512 captures pass on the RTL; on the final netlist 64 captures per corner pass at ss and ff | eighth pass |
| Four-state reset | no unknown control output | 22,720 samples pass | eighth pass |
| Coverage, bench | 90% of lines and branches | pass, 99.1% | eighth pass |
| Mutants | 26 of 30 and 14 of 20 caught | pass, 30 of 30 and 18 of 20 | eighth pass |
| Register match to the RTL | every register | pass (7 of 7 items) | eighth pass |
| Hand-off views | GDS, LEF, Liberty ss/tt/ff, netlists, SPEF, SDC | `make views` on the eighth pass's database, pin check passes | eighth pass |

Open:

- The setup margin is 0.008 ns. The second round sizes for 0.10 ns on its own
  extraction, and the route after it took 0.064 ns of that back on the pilot
  rotation (`runs/eco-slew.rst`).
- No `make signoff` from a clean checkout with an empty build folder has run on
  this flow. The eighth pass reused the sixth pass's base stages, whose inputs have
  not changed since, and ran its second round in a copy of the build folder. The
  block is therefore not released as 1.0.
- The release run (`signoff run signoff/galatia_sync.toml --release`, 12 jobs, on
  the eighth pass's databases at commit 9af5c36) ended `SIGNOFF PASS galatia_sync:
  30 passed`, its record check included. It read the same databases as the
  recorded run, not ones built from a clean checkout.
- The OCC simulation of the final netlist was not run at tt.
- `doc/integration.rst` gives the eighth pass's figures in every table.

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
