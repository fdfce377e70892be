First full pass to GDS
======================

The first pass through the back end ran in ``build/backend_r3`` on 8 threads,
from the synthesized netlist of commit e270925 (TAPS = 2, scan stitched by
location before repair), with the columns 41.4 um below the core top as in
``flow/floorplan.tcl`` now. The stages are those of ``flow/backend.mk``, run
through the flow's own targets, with one exception: global routing ran with an
experiment hook that let ``global_route`` and ``repair_antennas`` finish with
overflow (see the global routing record). Timing below is the flow's, with
``constraints/flow.sdc`` at the slow (ss, 1.60 V, 100 C) and fast (ff, 1.95 V,
-40 C) corners.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - floorplan and placement
     - 9 min 39 s
     - 8 chains of 752 to 815 flops, check passed
   * - clock tree and repair
     - 2 min 42 s
     - setup -0.136 ns (45 endpoints), hold -0.139 ns (slow), -0.115 ns (fast)
   * - global routing, repair, antennas
     - 12 min 3 s
     - overflow 2 (1 H, 1 V); setup -0.001 ns (1 endpoint); hold -0.130 ns (slow), -0.112 ns (fast); no antenna fault
   * - detailed routing, antennas, filler
     - 44 min 37 s
     - 0 violations, 1,897,768 um of wire, 402,518 vias, none on met5
   * - fill, extraction, final report
     - 3 min 36 s
     - static drop 4.57 mV on VDD and 4.42 mV on VSS, fed at the strap ends, without the SRAM figures
   * - GDS
     - 42 s
     - merge without a warning

The failing endpoints after the tree and after global routing are the ``bin_*``
input flops of ``pilot_estimator``. The flow's constraints leave ``test_mode``
free, so scan_clk also reaches those flops, and the 12.121 ns bound from core_clk
to scan_clk then counts from the port delay's reference register (4.0 ns at the
slow corner) plus 7.9 ns. That path fails setup by 0.72 ns before repair, exists
in no sign-off mode, and blocks hold repair on the same inputs::

   Startpoint: bin_q[4] (input port clocked by core_clk)
   Endpoint: u_pilot_estimator/bin_q_q[4]$_DFF_PN0_
             (rising edge-triggered flip-flop clocked by scan_clk)
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Detailed routing converged in eight iterations (20,295 violations after the first,
then 8,793, 8,157, 1,223, 136, 7, 1 and 0). The antenna check after it found 19
nets. Five rounds of diodes and routing cleared them, which took 24 of the 44
minutes.

The GDS holds every via layer (1,635,325 shapes on via, 8,167 on via4) and fill
on met2 to met5 in the kit's fill layers (36/28 to 59/28 by metal).

Clock trees, routed
-------------------

``scripts/clock_report.sh`` on ``6_final.odb`` with the flow's extracted SPEF:

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk insertion / skew (ns)
     - smp_clk insertion / skew (ns)
     - reg_clk insertion / skew (ns)
   * - slow
     - 3.502 / 0.797
     - 4.046 / 0.789
     - 1.443 / 0.056
   * - typical
     - 2.005 / 0.514
     - 2.319 / 0.507
     - 0.825 / 0.037
   * - fast
     - 1.383 / 0.374
     - 1.595 / 0.365
     - 0.570 / 0.029

core_clk misses both targets at the slow corner and its skew at the typical one,
and smp_clk misses its insertion target at the slow corner. The latest core_clk
sink is the upper pilot store's write clock (3.502 ns), whose pin lies on the
east core edge 600 um from the nearest leaf, and the latest smp_clk sinks are the
ring SRAMs' port 1 clocks on their far sides. The report failed as it should, and
it also failed on the placed database without a tree (core_clk 72.4 ns at the slow
corner).

Sign-off
--------

``signoff run signoff/galatia_sync.toml -D results=build/backend_r3/...`` took 53
minutes on 5 jobs and ended::

   SIGNOFF FAIL galatia_sync (not signed off): 22 passed; failed: gatesim, rtl, structure, crossings, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

Placement, macros, grid, routing, antenna, power, IR (at the 188 feed points of
each supply), DRC and LVS passed. Setup passed in every mode at every corner:

.. list-table:: Worst slack (ns), failing endpoints in brackets
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
     - Output hold
   * - func
     - ss
     - +0.489
     - -0.114 (44)
     - +0.713
   * - func
     - tt
     - +3.292
     - -0.121 (45)
     - +0.314
   * - func
     - ff
     - +3.511
     - -0.102 (45)
     - +0.175
   * - shift
     - ss
     - +9.716
     - -0.086 (43)
     - -0.618 (34)
   * - shift
     - tt
     - +10.828
     - -0.105 (45)
     - -0.402 (34)
   * - shift
     - ff
     - +11.198
     - -0.087 (45)
     - -0.285 (34)
   * - capture
     - ss, tt, ff
     - as func
     - as func
     - as func

The hold misses are the ``bin_*`` input flops above, and in shift mode the
``reg_rdata`` outputs, which sign-off times against scan_clk's mean arrival
(4.4 ns at ss, set by the core and sample trees) while the flow times them
against reg_clk. The clock check also failed on the controllers' own flops,
which the port drove with no buffer between (the root nets were left without a
tree), on 35 clock pins over 150 ps at typical (the SRAM pins on long wires, up to
264.8 ps, and some ring read-capture leaves), and on the register domain's port
registers in shift mode, 1.499 ns from scan_clk's mean (1.2 allowed). The
electrical misses are antenna diode pins at up to 2.106 ns of slew at ss: the
diodes came after the stage's last repair. ``gatesim`` and ``rtl`` failed because
this pass used the netlist of e270925 while the RTL and bench had moved on to
4be33a2 and d4892b7. The signoff figures: 54,511 cells synthesized, 482,720 um2
of cells, 1,896,600 um of wire, 111.88 mW on the workload.

Changes that followed: the controllers' flops now hang behind a clkbuf_4
(``flow/pre_cts.tcl``). A second repair after the antenna diodes, in
``flow/post_global_route.tcl``, stopped the next run's global routing stage::

   repair_design -verbose
   [ERROR EST-0104] inconsistent parasitics state

It was taken out again, so the diode slew stays open.

The second full pass (``second-full-pass``) took these up, with the flow and
configuration changes listed there.
