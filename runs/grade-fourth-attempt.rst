Fourth attempt at the grade: SIGNOFF PASS
=========================================

The fourth attempt moved the bins' fast-corner window and repeated the change's
driver swap (third attempt record). Each run was a fresh clone of 7ab2c4a with an
empty build folder and ``SIGNOFF_RECORD=1 make signoff``, started at 16:34:

- run a4 with ``BACKEND_CORES=8 ROUTE_CORES=8``, sign-off ended at 18:27;
- run a4b with ``BACKEND_CORES=7 ROUTE_CORES=7``, beside a4.

Changes against the third attempt: core_clk mean target 1.21 ns at ff (a second
root delay cell, a clkbuf_1), bin port buffers clkdlybuf4s25_1, the driver swap
repeated until no new slow net appears, and an empty pending list.

Flow (a4, flow's own reports)
-----------------------------

- Tree stage: core_clk mean 1.059, 1.151 and 1.199 ns at ff after 0, 1 and 2 root
  delay cells (2.805, 3.044 and 3.184 ns at ss). Under scan_clk the core and smp
  means were 4.413 and 4.008 ns at ss, 4.375 for smp after two delay cells. Setup
  +0.958 ns at ss, hold +0.058 ns at ff, no failing endpoint, no shared name. The
  bins' port paths at ff (``PORT_TREE=1``, placement parasitics, func) had +0.059 ns
  setup and +0.079 ns hold, against +0.039 and +0.051 in the third attempt.
- Change, second round: two flops strengthened (``store0_captured[23]`` and
  ``[25]``, sdfxtp_1 to sdfxtp_4), no further round needed; 237 smp leaf pads,
  none on core_clk; no shared name.

Sign-off (a4)
-------------

``signoff run signoff/galatia_sync_90.toml`` (with ``--record``, which wrote the
grade's rows of ``runs/signoff.csv``) ended ``SIGNOFF PASS galatia_sync_90: 28
passed; not applicable: lock, frozen, rebuilt, levels, faults, record``. a4b ended
with the same verdict. ``signoff run signoff/galatia_sync_90.toml --release`` then
ran once on a4's build, from 18:33 to 18:52, and ended ``SIGNOFF PASS
galatia_sync_90: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults``,
with the record check comparing 17 of 17 figures with the recorded rows.

.. list-table:: Worst slack per mode and corner, a4 (ns)
   :header-rows: 1

   * - Mode
     - ss setup / hold
     - tt setup / hold
     - ff setup / hold
   * - func
     - +1.004 / +0.374
     - +0.328 / +0.158
     - +0.042 / +0.078
   * - capture
     - +1.004 / +0.374
     - +0.328 / +0.158
     - +0.042 / +0.078
   * - shift
     - +6.659 / +0.225
     - +8.623 / +0.069
     - +9.480 / +0.018

Every worst setup path of func and capture is ``bin_index[3]`` and every worst hold
path ``bin_q[4]``. The estimates keep +1.506 ns (output setup, ss) and +0.193 ns
(output hold, ff). No pin is over the slew limit (worst 0.689 ns at ss, an SRAM
address pin). Clock-pin slew 101.7 ps at tt, port skew 0.167 ns, IR drop 0.157%,
120.25 mW at tt on the workload, 1,948,103 um of wire, 416,408 vias, 63,941 placed
cells, 517,347 um2 of cells. The mean core_clk arrival (sign-off's clock check) is
3.262, 1.778 and 1.179 ns at ss, tt and ff.

Own checks (a4)
---------------

Spare report, scan shift, OCC pulses on the RTL and on the netlist at ss, tt and ff,
the four-state reset check and the interrupt mutant probe (17 of 17) passed. Two
failed in the run:

- The floorplan check counted all 45 bin flops as behind logic, since its walk from a
  pin passed buf_N and clkdlybuf4s18_1 only. The walk now passes any clkdlybuf4s
  delay buffer (34c1fc3); run again on a4's placement it passes every rule.
- The clock report fails on smp_clk's insertion at ss: 3.522 ns against 3.5 (a4b:
  3.521). Every other figure passes:

.. list-table:: Own clock report, a4 (each corner on its own extraction, no derates)
   :header-rows: 1

   * - Corner
     - core_clk insertion / skew (ns)
     - smp_clk insertion / skew (ns)
     - reg_clk insertion (ns)
   * - ss
     - 3.430 / 0.353
     - 3.522 / 0.661 (fails 3.5)
     - 3.544 (no limit)
   * - tt
     - 1.858 / 0.175
     - 1.962 / 0.385
     - 1.969
   * - ff
     - 1.237 / 0.122
     - 1.296 / 0.250
     - 1.311

The latest smp_clk sinks are the 24 registers of one region, ``smp_region_tap_5``,
in the north-west above the ring SRAMs: read on a4's database with the clock
report's ss extraction and the flow's derates (``flow/clock_walk.tcl``), its two
leaves come at 3.698 ns, and the next leaf of any other region at 3.356 ns. Its feed
runs from the mux on the west edge up the column at x = 410.8 um beside the ring
SRAMs, and its last two repeater stages take 0.732 and 0.742 ns at ss (arrivals at
the repeaters' inputs 1.535, 2.267 and 3.009 ns), against 0.41 ns for the first stage.
Every stage is a clkbuf_16 already, so the change's upsizing of a stray late leaf
could do nothing, and the smp pads were set against that late region (237 pads). The
tree stage had put the region's tap 0.14 ns before the latest tap, so the routed
feed is slower than its placement estimate. A shorter repeater spacing on that feed
is the fix; not tried.
