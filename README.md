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

Release 1.1 adds per-domain datapath error interrupts (`STATUS[5:4]`,
`IRQ_ENABLE[3:2]`, `IRQ_STATUS[3:2]`, `ID` 0x47530101) as a change on release 1.0's
routed database: 39 new cells beside the register port, `smp_regs` and `core_regs`,
no release 1.0 cell moved or removed (`eco/error_irq`, `runs/error-irq.rst`).
Release 1.1 is signed off. It is the database that `make signoff` builds from
commit 77d8b6e; the commits after it change documents and the sign-off record
(`runs/signoff.csv`) only.

`SIGNOFF_RECORD=1 make signoff` ran in a fresh clone of commit 77d8b6e with an empty
build folder (2 h 10 min). It rebuilt every release 1.0 stage, with the sums of
release 1.0's clean build (e26e30905f13a8c1bf63f45c9d48bdbb for `eco/6_final.odb`,
7513b01bcb11b8f9428941c538d28e81 for `base/6_final.odb`), and signed release 1.0
off (`SIGNOFF PASS galatia_sync: 28 passed`). It then built the change on that
database (`error_irq/6_final.odb` md5 2e0fc68af612daba3fa8550c786c0afa, the working
build's) and ended `SIGNOFF PASS galatia_sync-error_irq: 29 passed` (lock and record
not applicable in the clone), with every own check of both releases passing. The
release run (`--release`) from the project's workspace on that clone's databases
then ended `SIGNOFF PASS galatia_sync-error_irq: 31 passed`, lock and record
included (`runs/error-irq.rst`, sections Sign-off of the pin-order version
from one commit and Release run of the pin-order version).

| Target | Specification | Release 1.1 | Release 1.0 |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 29 checks (lock and record not applicable in the clone); release run PASS, 31 checks | PASS, 28 checks |
| Setup, all modes and corners | no negative slack | +0.008317 ns (func and capture, ss) | +0.007614 ns |
| Hold, all modes and corners | no negative slack | +0.056847 ns (shift, ff) | +0.057808 ns |
| Size of the change | 40 cells added, 0 removed, 0 moved, 200 nets rerouted at most | 39 added (and 2 antenna diodes), 0 removed, 0 resized, 0 moved, 166 nets (80 of the change, 86 neighbours the router moved) | - |
| Register match to the RTL | every register | pass (7 of 7 items) | pass |
| Error interrupt latency | `STATUS` within 3 reg_clk cycles, `reg_irq` within 4 | met for all six sources on the RTL bench (cpe_late within a 757 ns window) | - |
| core_clk insertion / skew at ss | 3.5 / 0.5 ns | 3.342 / 0.395 ns | 3.344 / 0.395 ns |
| smp_clk insertion / skew at ss | 3.5 / 0.8 ns | 3.354 / 0.562 ns | 3.355 / 0.563 ns |
| Scan chains | 8, each in one domain, within 10% | 5,631 flops; reg chain 176 | 5,623 flops; reg chain 170 |
| Static IR drop and power | 3% per rail | 0.157%; 115.77 mW | 0.157%; 115.75 mW |
| DRC, LVS, antennas, routing | clean | pass | pass |
| Own checks | pass | pass, with the mutant probe of the new logic (17 of 17 killed) | pass |
| Hand-off views | LEF and ports of release 1.0 | `make views` pin check passes; LEF byte for byte release 1.0's | - |

What changed in release 1.1: the RTL and bench patch (`eco/error_irq/error_irq.patch`,
applied to a copy by `make irq-src`), the netlist-edit script (`eco/error_irq/eco.tcl`),
its make targets (`flow/error_irq.mk`), the configuration
`signoff/galatia_sync_error_irq.toml` with its frozen table and size goals, the
specification's register table and rows DR-20 to DR-24 of the review table.

Closed in release 1.1:

- SIGNOFF PASS at ss, tt and ff in the func, shift and capture modes from one
  `make signoff` of a clean checkout, with `signoff/pending` empty and release 1.0
  still signed off and byte for byte the same.
- The `rtl` check's register match on the final netlist. With the ID decode's
  address pins in the change script's first order the check left 1,003 of 5,900
  frame-timer and derotator registers unproved on a netlist that `equiv` proves equal
  to the patched synthesis. Probes that changed only the order of like pins on the
  change's decode gates found two equal forms that the check proves in full. The
  script now uses one of them (A `reg_addr[0]`, B `reg_addr[1]`, C `reg_addr[2]`).
  The `tool:` row is removed (`runs/error-irq.rst`, section Pin order of the ID
  decode).

Open in release 1.1:

- The `rtl` check's outcome on this design turns on the order of equal inputs of one
  gate: of six equal forms of the change probed, two pass. The change as built
  passes, but a later change to the netlist can meet the same weakness of the check.
- The bench knows the cpe_late error edge only within 757 ns, so both latency bounds
  are loose for that source.
- Layers: not a metal-only change; 25 of 57 GDS layers differ from release 1.0,
  met5 and via4 not (`doc/integration.rst`).
- The chain report of `eco/error_irq/chains.tcl` repeats six lines of the report
  writer in `flow/scan_stitch.tcl`; sharing them would change a release 1.0 stage
  input, so both stay.

Release 1.0 status, kept from its release:

Release 1.0 is signed off. `SIGNOFF_RECORD=1 make signoff` ran in a fresh clone of
commit a2de82e with an empty build folder. It built every stage from synthesis
through both rounds of the engineering change in 3 h 18 min, and ended
`SIGNOFF PASS galatia_sync: 28 passed` (the clone has no locked limits beside it, so
its lock check was not applicable). Every own check passed on the same database.
The release run (`--release`) on that build folder then compared the lock too and
ended `SIGNOFF PASS galatia_sync: 30 passed`, its lock and record checks included. Every database of the clean build is byte for byte that of
the eighth pass (`runs/eco-slew.rst`), so the figures below are that pass's and this
run's alike (`runs/release-1.0.rst`). Sign-off reads the engineering change's
database, and `signoff/pending` is empty.

RTL freeze: the RTL under `rtl/` is frozen at commit 4be33a2. No pass has called
for an RTL change. A later RTL change needs a reason from a report, a review or a
failing test.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Symbol throughput, first bin to last estimate | at most 4,200 cycles | 4,124 | bench `workload` |
| Estimate latency, every bin | exactly 29 cycles | 29 (shortest and longest) | bench `workload` |
| Sign-off verdict | SIGNOFF PASS | PASS, 28 checks (lock not applicable in the clone); release run PASS, 30 checks | release 1.0 |
| Setup, all modes and corners | no negative slack | +0.008 ns worst (func and capture, ss, pilot rotation) | release 1.0 |
| Hold and output hold, all modes and corners | no negative slack | +0.058 ns worst (shift, ff) | release 1.0 |
| DRC, LVS, antennas, routing | clean | pass; no signal wire above met4 | release 1.0 |
| Crossings, constrained, exceptions, SDC | clean in every mode, capture included | pass | release 1.0 |
| Clock checks (port skew, clock-pin slew at tt) | within sign-off's bounds | pass; port skew 0.226 ns, clock-pin slew 123.8 ps | release 1.0 |
| Slew at ss | at most 0.75 ns | 0 pins over, worst 0.682 ns | release 1.0 |
| SRAM output load | at most 27.56 fF | within the limit | release 1.0 |
| Static IR drop and power | 3% per rail, fed at the met5 strap ends | 0.157%; 115.75 mW on the workload | release 1.0 |
| Size | plan 37,000 cells, bar 74,000 | 54,724 cells synthesized, pass | release 1.0 |
| Outline | die 4,605,000 to 4,652,000 um2, 1.4 tall to 1 wide | 1,825.74 x 2,547.88 um, 4,651,766 um2; 46.06% at the start | release 1.0 |
| Scan chains | 8, each in one domain, within 10% | 8 chains of 5,623 flops; shift simulation of the final database passes, 7,417 bits | release 1.0 |
| core_clk insertion / skew at ss | 3.5 / 0.5 ns | 3.344 / 0.395 ns | release 1.0 (own clock report) |
| smp_clk insertion / skew at ss | 3.5 / 0.8 ns | 3.355 / 0.563 ns | release 1.0 (own clock report) |
| Clock targets at tt and ff | as above | met (core 1.903 / 0.298 at tt, 1.327 / 0.250 at ff) | release 1.0 (own clock report) |
| Global routing | no overflow | 0, no congested route | release 1.0 |
| Detailed routing | no violation | 0 in the base route and in both rounds of the change | release 1.0 |
| SRAM read slack at ss | positive (estimate) | +4.692 ns worst (lower pilot store) | release 1.0 (`make sram-read`) |
| OCC pulses | two at the functional period, no runt | 512 captures pass on the RTL; on the final netlist 64 captures per corner pass at ss and ff | release 1.0 |
| Four-state reset | no unknown control output | 22,720 samples pass | release 1.0 |
| Coverage, bench | 90% of lines and branches | pass, 99.1% | release 1.0 |
| Mutants | 26 of 30 and 14 of 20 caught | pass, 30 of 30 and 18 of 20 | release 1.0 |
| Register match to the RTL | every register | pass (7 of 7 items) | release 1.0 |
| Hand-off views | GDS, LEF, Liberty ss/tt/ff, netlists, SPEF, SDC | `make views` on the release build, pin check passes | release 1.0 |

## Release 1.0

Release 1.0 is the database that `make signoff` builds from commit a2de82e. The
commits after it change documents and run records only.

Closed in this release:

- SIGNOFF PASS at ss, tt and ff in the func, shift and capture modes, with no
  pending item, from a clean checkout with an empty build folder.
- The own checks: floorplan and scan targets, clock insertion and skew at every
  corner, scan shift of the final netlist, OCC pulses on the RTL and on the final
  netlist at ss and ff, and the four-state reset check.
- The outline goal (4,651,766 um2, 1.4 tall to 1 wide), 0 global-route overflow and
  0 detailed-route violations, no signal wire above met4.
- Hand-off views with a pin check across them, and the integration guide
  (`doc/integration.rst`).

Open:

- The setup margin is 0.008 ns, in func and capture mode at ss inside the pilot
  rotation. The second round of the change sizes for 0.10 ns on its own extraction,
  and the route after it gives 0.064 ns of that back (`runs/eco-slew.rst`).
- The upper pilot store's clock feed runs 2,371 um from a tree tap below the lower
  store, with one clkbuf_16 in its middle. The second round pads 609 core_clk leaves,
  timed before their nets are routed.
- The OCC simulation of the final netlist runs at ss and ff, not at tt.
- Every SRAM timing and power figure rests on the kit's typical Liberty view, so it
  is an estimate. The abstract and timing models have not been read at a chip top.
- The bench takes about 63 s in sign-off's count, over its advice of 40 s (section
  Continuous integration).
- Three pairs of repeated code remain in the flow: the slow-net search in both rounds
  of the change, the leaf walk and the register move in `flow/post_cts.tcl`, and the
  chain sharing in `flow/scan.tcl` and `flow/scan_stitch.tcl`.

Hand-off views (`make views`, after `make signoff`, into `build/flow/handoff/eco` for
release 1.0 with `HANDOFF_CONFIG=signoff/galatia_sync.toml` set in the environment;
release 1.1's go to `build/flow/handoff/error_irq`, with the same file names and a
LEF abstract identical to release 1.0's):

| View | File |
|---|---|
| GDS | `galatia_sync.gds` |
| LEF abstract, pins, met1 to met4 obstructions, met5 supply pins | `galatia_sync.lef` |
| Liberty timing models, func mode, SRAM figures estimated | `galatia_sync_ss_100C_1v60.lib`, `galatia_sync_tt_025C_1v80.lib`, `galatia_sync_ff_n40C_1v95.lib` |
| Scan-inserted netlist, without and with supply pins | `galatia_sync.v`, `galatia_sync_pg.v` |
| SPEF per corner | `galatia_sync_ss_100C_1v60.spef`, `galatia_sync_tt_025C_1v80.spef`, `galatia_sync_ff_n40C_1v95.spef` |
| Flat constraints per mode, as sign-off reads them | `galatia_sync_func.sdc`, `galatia_sync_shift.sdc`, `galatia_sync_capture.sdc` |
| Pin check across the views | `check_views.txt` |

To build either release from a clean checkout: `make signoff` builds release 1.0,
signs it off (`make signoff-1.0`), then builds release 1.1 on release 1.0's final
database and signs it off (`make signoff-error-irq`). `make eco-gds` alone stops at
release 1.0's database, and `make irq-gds` builds release 1.1's from it.

```
SIGNOFF_RECORD=1 make signoff
make views                                                   # release 1.1
HANDOFF_CONFIG=signoff/galatia_sync.toml make views          # release 1.0
signoff run signoff/galatia_sync.toml -D results=build/flow/results/sky130hd/galatia_sync/base \
  -D final=build/flow/results/sky130hd/galatia_sync/eco -j 12 --release --out build/signoff/release
signoff run signoff/galatia_sync_error_irq.toml -j 12 --release --out build/signoff/release-1.1
```

Set `HANDOFF_CONFIG` in the environment, not on make's command line: the stage
stamps include command-line variables, so a variable there rebuilds every stage.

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
| `make signoff` | every stage from a clean checkout, then `signoff run signoff/galatia_sync.toml` and the project's own scripts (floorplan and scan targets, clock insertion and skew, scan shift, OCC pulses on the RTL and on the final netlist, four-state reset), each to its report under `build/signoff` (release 1.0); then the same for release 1.1 under `build/signoff/error_irq`, with the mutant probe of the new logic (`scripts/irq_mutants.py`) added; `SIGNOFF_RECORD=1` renews `runs/signoff.csv` |
| `make irq-src`, `irq-synth`, `irq-eco`, `irq-gds`, `signoff-error-irq` | release 1.1: the patched copy under `build/error_irq/src`, its synthesis by release 1.0's script, the change on a copy of release 1.0's final database, its GDS, its sign-off and own checks |
| `IRQ_MUTANT_JOBS=2 python3 scripts/irq_mutants.py` | the mutant probe of the error interrupt logic alone: the 17 mutants of `tests/cases/error_irq_mutants.tsv` on the RTL of `design.json`, with the bench run at its first clock's period (15 min 32 s on 2 jobs, `runs/grade-function-checks.rst`) |
| `scripts/occ_pulse_sim.sh`, `scripts/reset_xcheck_sim.sh` | the OCC pulse simulation (512 captures, 2 s) and the four-state reset check (40 s) on the RTL of `design.json`. Each first holds its bench's clock periods to those of `design.json` |
| `scripts/occ_netlist_sim.sh FINAL_DIR FLOW_BUILD` | the OCC pulse simulation of the final netlist at ss, tt and ff, each corner on its own extraction (64 captures per corner) |
| `make sram-read` | each SRAM's worst read setup slack at the slow corner on the final database (estimates) |
| `make views` | after `make gds`: GDS, LEF abstract, func Liberty at ss/tt/ff, netlists with and without supplies, SPEF per corner and flat SDC per mode in `build/flow/handoff`, then the pin check across them |

`build/` may be a link to a folder elsewhere. A stage is redone when the content of
its inputs changes.

## Continuous integration

`.ci/run` installs what the checks use (`scripts/install_deps.sh`) and runs `make ci`:

| Step | Command | Time |
|---|---|---|
| function checks of the grade | `signoff run signoff/galatia_sync_90.toml --only lock,design,bench,coverage,mutants` | 8 min 17 s with 3 jobs, most of it mutants (`runs/grade-function-checks.rst`) |
| function checks of release 1.0 | `signoff run signoff/galatia_sync.toml --only lock,design,bench` | about 1 minute |
| model checks | `python3 model/test_model.py` | 15 s |
| OCC pulse simulation | `scripts/occ_pulse_sim.sh` | 2 s |
| flow through global placement, design and floorplan checks | `make ci-flow` | about 5 minutes |
| early sign-off on the placed database | `signoff run ... --early` | about 1 minute |

`.ci/run` passed in a fresh clone of commit bcfe1fc with an empty HOME, test step
593 s, on an otherwise idle machine (`2 passed, 0 failed`, `runs/error-irq.rst`);
before that on 2dfedea, 597 s, and on 5505e85, 644 s. Earlier, the whole run took 20 minutes 24 seconds on commit 490f90a in a clean clone with an empty HOME, while the flow ran beside it on 8 threads ('2 passed, 0 failed'; the lock comparison is not applicable outside the project's workspace). The four-state reset
simulation takes about 4 minutes, the scan shift simulation about 2 and the mutant
probe of the release 1.1 logic about 10, so they run in `make signoff` rather than
in CI. CI does not build or sign off either release's layout: the change on release
1.0's database, the sign-off of both configurations and the hand-off views run only
in `make signoff` and `make views`.

With the flow running on most cores, the bench's ten runs took a median of 57 s of
CPU and at most 62 s over four suites, and 56 s in sign-off's own count (bench of
commit ab28200, `runs/bench-time.rst`). That is over sign-off's advice of 40 s, so
expect gatesim and mutants to take longer than the advice assumes. The runs
simulate 55.9 ms of the design, and the `loop` run alone 30.7 ms, because it must
pass a whole slot of 250,000 samples to reach the next beacon. Sign-off builds the
bench itself with the kit's SRAM model, and nearly all of the time goes to the
design and that model rather than to the bench. The 40 s cannot be reached without
shortening the `loop` run, which the bench keeps whole.
