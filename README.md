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

The block is not signed off. The fourth full pass rebuilt it from synthesis with
the closure changes (fixed outline, constraints that match sign-off's modes, the
project's own synthesis script, SRAM tops on the routing grid, read capture cells
beside the SRAM pins, repeated long nets, and an engineering change that balances
the clock trees on the extracted wires). It ran as `SIGNOFF_RECORD=1 make signoff`
in one build folder that began empty, from commit fb621ba to commit aed9a53,
restarted between stages three times and with no stage input changed under it
(`runs/fourth-full-pass.rst`). Sign-off reads the engineering change's database.

RTL freeze: the RTL under `rtl/` is frozen at commit 4be33a2. No pass has called
for an RTL change. A later RTL change needs a reason from a report, a review or a
failing test.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Symbol throughput, first bin to last estimate | at most 4,200 cycles | 4,124 | bench `workload` |
| Estimate latency, every bin | exactly 29 cycles | 29 (shortest and longest) | bench `workload` |
| Sign-off verdict | SIGNOFF PASS | FAIL: 25 checks pass; slack fails on a setup miss, clocks on a pending row that no longer covers a miss (the clock-pin slew passes); rtl and electrical stand in `signoff/pending` | fourth-full-pass |
| Setup, all modes and corners | no negative slack | **-0.104 ns** (func and capture, ss), 2 endpoints in the pilot rotation's first stage | fourth-full-pass |
| Hold and output hold, all modes and corners | no negative slack | +0.061 ns worst (shift, ff); func and capture +0.099 ns at ff | fourth-full-pass |
| DRC, LVS, antennas, routing | clean | clean (0 DRC, LVS 10 of 10, antenna and routing pass) | fourth-full-pass |
| Crossings, constrained, exceptions, SDC | clean in every mode, capture included | pass | fourth-full-pass |
| Port skew | port registers within 3% of the period or 500 ps of the mean (with macros) | 0.321 ns worst, pass | fourth-full-pass |
| Clock-pin slew at tt | at most 150 ps | 119.9 ps worst, pass | fourth-full-pass |
| Slew at ss | at most 0.75 ns | **0.908 ns** on antenna diode pins, 83 pins over | fourth-full-pass |
| SRAM output load | at most 27.56 fF | within the limit on every SRAM output, pass | fourth-full-pass |
| Static IR drop | 3% per rail, fed at the met5 strap ends | 0.157% worst (2.82 mV), pass | fourth-full-pass |
| Power on the workload | | 114.83 mW, 90.06 mW of it in the six SRAMs | fourth-full-pass |
| Size | plan 37,000 cells, bar 74,000 | 54,724 cells synthesized at TAPS = 2 | fourth-full-pass |
| Outline | die 4,605,000 to 4,652,000 um2, 1.4 tall to 1 wide | 1,825.74 x 2,547.88 um, 4,651,766 um2; 46.06% at the start | fourth-full-pass |
| Scan chains | 8, each in one domain, within 10% | core 4 x 752-753, smp 3 x 814-815, reg 1 x 170; shift simulation of the final database passes | fourth-full-pass |
| core_clk insertion / skew at ss | 3.5 / 0.5 ns | 2.957 / 0.366 ns | fourth-full-pass |
| smp_clk insertion / skew at ss | 3.5 / 0.8 ns | 3.161 / 0.442 ns | fourth-full-pass |
| Clock targets at tt and ff | as above | met (core 1.671 / 0.264 at tt, 1.137 / 0.193 at ff) | fourth-full-pass |
| Global routing | no overflow | 0, no congested route | fourth-full-pass |
| Detailed routing | no violation | 0 in the base route and in the engineering change | fourth-full-pass |
| SRAM read slack at ss | positive (estimate) | +4.621 ns worst (upper pilot store) | fourth-full-pass |
| OCC pulses | two at the functional period, no runt | 512 captures pass on the RTL; on the final netlist 64 captures per corner pass at ss and ff | `scripts/occ_pulse_sim.sh`, occ-netlist |
| Four-state reset | no unknown control output | 22,720 samples pass | `scripts/reset_xcheck_sim.sh` |
| Coverage | 90% of lines and branches | passes | fourth-full-pass |
| Mutants | 26 of 30 and 14 of 20 caught | passes | fourth-full-pass |
| Register match to the RTL | every register | **928 of 5,888** differ, 75 RTL and 7 netlist registers without a partner | fourth-full-pass |

Open, each with its figure and cause in `signoff/pending`: the setup miss of
0.104 ns in the pilot rotation's first stage (the engineering change has no setup
repair yet), 83 pins over the slew limit at ss on antenna-diode nets that the change
does not repeat, and the register match, whose misses follow from one placement repair buffer named
outside its module (a renamed copy of the final database proves every register; the
renaming step is not yet in the flow).
The clocks check failed only because its pending row outlived the miss, and the row
is gone. The release run (`signoff run signoff/galatia_sync.toml --release`) has
not been made.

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
| `make eco-gds` | after the base variant's routing: the engineering change on the routed database (`flow/eco.tcl`): extraction at the kit's maximum and minimum rules in a session of its own, repeaters halfway along the route of signal and clock nets whose loads lie over 150 um from their driver, stronger drivers, clock balance on the extracted tree, setup repair by sizing and pin swaps, hold repair, the changed nets routed again (met5 allowed to the detailed router, restored after), antennas repaired; then fill, extraction at the kit's maximum rules and the GDS of the eco variant, which sign-off reads |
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
