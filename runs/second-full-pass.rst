Second full pass to GDS
=======================

The second pass rebuilt every stage in ``build/flow`` from the RTL of commit
4be33a2 (TAPS = 2) with the flow of commit cd24021 and the clock report and SRAM
read report of the commit that adds this record, through the project's own
targets (``make synth``, ``make place``, ``make cts``, ``make global-route``,
``make gds final-image``, then ``SIGNOFF_RECORD=1 make signoff``). Synthesis and
placement ran on 4 threads, every later stage on 8 (``BACKEND_CORES``). Timing
at the stages is the flow's, with ``constraints/flow.sdc`` at the slow (ss,
1.60 V, 100 C) and fast (ff, 1.95 V, -40 C) corners; from the tree on, clocks are
propagated.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 3 min
     - 54,421 cells, 5,693 flops, 392,035 um2
   * - floorplan, scan swap, grid
     - 1 min
     - core 1,805.5 x 2,526.9 um; check_floorplan passes (utilization, orientation,
       eight chains of 752 to 815 flops and one of 170)
   * - global placement
     - 13 min 32 s
     - timing-driven
   * - repair and detailed placement
     - 2 min
     - setup +0.980 ns (ss), hold +0.094 ns (ff), one slew miss (store1 addr0[7])
   * - clock tree and repair
     - 12 min 3 s
     - setup +0.266 ns (ss), hold +0.150 ns (ff), 0 failing endpoints
   * - global routing, repair, antennas
     - 19 min 31 s
     - first route overflow 0; three incremental routes warned of congestion;
       setup +0.157 ns (ss), hold +0.146 ns (ff); 3 antenna faults left
   * - detailed routing and antenna rounds
     - 1 h 25 min
     - 0 violations after 9 iterations (23,140 after the first); then four antenna
       rounds (30, 5, 2 and 2 nets; 140, 45, 22 and 16 diodes), each routed again to
       0 violations; 1,877,634 um of wire
   * - fill, extraction, final report
     - 3 min 52 s
     - static drop at the strap-end feed points, flow's own estimate without the
       SRAM power: 4.69 mV worst on VDD, 4.66 mV on VSS
   * - GDS
     - 22 s
     - merge without a warning

The antenna rounds took about 45 of the 85 minutes of detailed routing. The repair
of slew and capacitance after the global-routing diodes stopped with
``[ERROR EST-0104] inconsistent parasitics state`` and was skipped (printed as
``REPAIR AFTER DIODES FAILED``); see the global routing record.

.. image:: routed.png

The routed design, coloured by unit as in the placement picture (``make
final-image``, reduced).

Clock trees, routed
-------------------

``scripts/clock_report.sh`` on ``6_final.odb`` with the flow's extracted SPEF,
rising arrivals from the clock port, without derates, every register and SRAM
clock pin behind each mux:

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk insertion / skew (ns)
     - smp_clk insertion / skew (ns)
     - reg_clk insertion / skew (ns)
   * - slow
     - 3.388 / **0.670** (target 0.5)
     - 3.500 / 0.520
     - 2.533 / 0.020
   * - typical
     - 1.930 / 0.386
     - 2.013 / 0.273
     - 1.434 / 0.016
   * - fast
     - 1.324 / 0.270
     - 1.390 / 0.176
     - 0.972 / 0.013

Only core_clk's skew at the slow corner misses, by 0.17 ns: its sinks span 2.718
to 3.388 ns, the latest being the upper pilot store's write clock (3.388 ns), the
earliest 0.31 ns before the mean of 3.024 ns. At placement parasitics the same tree
read 3.399 / 0.383 ns. smp_clk's insertion lands on its target. The run inside
``make signoff`` reported the same figures but failed on the 33 and 44 antenna
diodes that hang on the core_clk and smp_clk trees, which the report then took
for stray loads; the report now counts diodes as loads, and the figures above are
from that report run again on the same database.

The register domain is delayed by one clkdlybuf4s50_2 after its mux, which put
its mean 0.26 ns before scan_clk's mean at the slow corner (placement
parasitics), against 1.59 ns without it.

Leaf slew after routing reads higher than the placement estimate that the split
step used: the leaf of the FIFO's window words (``clkbuf_leaf_39_core_domain_clk``)
gives its sinks 0.278 ns at the slow corner, where the estimate had been under the
0.21 ns threshold.

SRAM read paths
---------------

``make sram-read`` (``flow/sram_read_slack.tcl``) on the final database with the
flow's SPEF, func mode, slow corner, the SRAMs on their typical view with the 10%
derate: estimates.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Worst read setup slack (ns)
   * - pilot store 0
     - +4.591
   * - pilot store 1
     - +2.806
   * - ring bank 0 to 3
     - +7.617, +9.852, +9.544, +9.720

Own checks in ``make signoff``
------------------------------

check_floorplan pass; clock_report FAIL (the diodes above, and core_clk skew at
the slow corner); scan_shift PASS (8 chains, 5,623 flops, 7,417 bits compared on
the final database); occ_pulse PASS (512 captures); reset_xcheck as below.

Sign-off
--------

``SIGNOFF_RECORD=1 make signoff`` ran ``signoff run signoff/galatia_sync.toml
-D results=build/flow/results/sky130hd/galatia_sync/base -j 12 --record`` after
the own checks; the sign-off command took 49 minutes and ended::

   SIGNOFF FAIL galatia_sync (not signed off): 25 passed; failed: rtl, ir, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Lock, design, size, structure, equivalence, bench, coverage (99.1% of lines,
98.6% of branches), antenna, crossings (2,795 crossings, every mode), placement,
grid, parasitics, slack, corners, macros, power, exceptions, constrained, sdc,
routing, gatesim (every run on the synthesized and the final netlist, from three
random starts and from all ones), mutants, LVS, DRC (0 violations; density not
checked) and goals passed. ``record`` wrote 15 figures to ``runs/signoff.csv``.

.. list-table:: Worst slack (ns) from sign-off's extraction
   :header-rows: 1

   * - Mode
     - Setup ss / tt / ff
     - Hold ss / tt / ff
   * - func
     - +0.460 / +2.671 / +3.098
     - +0.440 / +0.236 / +0.133
   * - shift
     - +7.139 / +9.328 / +10.279
     - +0.412 / +0.143 / +0.070
   * - capture
     - +0.460 / +2.671 / +3.098
     - +0.381 / +0.158 / +0.076

The hold misses of the first pass (the ``bin_*`` flops, and ``reg_rdata`` in
shift) are gone: the flow constraints no longer time the bin and sample inputs
against scan_clk, and the register domain's delay put its registers near
scan_clk's mean (port skew 0.353 ns at worst, against 1.499 ns before). Cell area
478,480 um2, 60,482 placed cells, 1,863,666 um of wire, 111.15 mW on the workload.

The four failures:

- ``clocks``: clock-pin slew at the typical corner 202.5 ps (limit 150) on
  ``u_pilot_estimator/store_address[4]``, 3,361 of 5,679 pins over, in every
  mode. The tree's leaves of up to 40 sinks within 150 um were chosen for
  core_clk's skew, and once routed they give up to 0.28 ns at the slow corner.
- ``electrical``: slew at the slow corner over the 0.75 ns limit on 297 pins, the
  worst 1.086 ns on antenna diode pins. The diodes come after the last repair;
  the repair after the global-routing diodes stops with EST-0104.
- ``rtl``: 1,611 of 5,595 registers' next states differ from the RTL by the
  check's proof (1,538 unmatched, 73 differing, 17 undecided), and 392 RTL and
  302 netlist registers have no partner. The differing ones sit in the
  derotator's CORDIC pipeline, the frame timer and the sample bridge's read data.
  gatesim passes every bench run on the same final netlist, and equiv passes; the
  cause is not found.
- ``ir``: the configuration's feed points still held 6 strap ends of an older
  floorplan, past the top strap (``['met5', 1.0, 2554.08] lies on no wire of
  VSS``). The [power] table is now written from ``make power-sources`` again, and
  that target checks both ways (it failed on the old table: ``power-sources: no
  strap end at: ["met5", 1.000, 2540.480]``). ``signoff run ... --only ir --out
  build/signoff/ir`` on the same database with the new table then passed: static
  drop 2.81 mV (0.156%) on VDD at the upper pilot store and 2.24 mV (0.125%) on
  VSS at ring bank 2, limit 3%, fed at the 184 and 186 strap ends.

Review tests of this pass: DR-8, the crossings check in capture mode on the
stitched layout, passes; DR-10, 'constrained' in capture mode, passes; DR-11, the
electrical check reports no capacitance miss on any SRAM data output (worst
27.14 fF on the lower pilot store's dout1[29] at ss, limit 27.56; its misses are
slew on diode pins), and the SRAM read slack at ss is above (estimates);
DR-3, gatesim from random and all-ones memory, passes on both netlists.
