Sixth full pass
===============

This pass rebuilt the block from synthesis in a build folder that began empty,
after the machine and its build folder were replaced while the fifth pass's
engineering change ran (runs/eco-extraction.rst). The RTL is the frozen RTL of
commit 4be33a2. Sign-off reads the engineering change's database.

What changed since the fourth pass
----------------------------------

.. list-table::
   :header-rows: 1

   * - Area
     - Change
     - Record
   * - Placement
     - top-level repair buffers of global placement and repair are named into
       their module's scope (``flow/buffer_scope.tcl``), so that sign-off's
       register pairing follows the module; the setup repair keeps a 0.1 ns margin
       for the kit's maximum extraction rules
     - rtl-register-match, fourth-full-pass
   * - Clock tree
     - nearest-leaf moves in one procedure and the leaf arrival walk shared with
       the engineering change; the same tree as before (figures below)
     - this record
   * - Engineering change
     - extraction at the kit's corner rules in a session of its own; repeaters
       halfway along an L route clear of the macros, on clock nets too, with
       load distances measured from the pins; the setup repair by sizing and pin
       swaps; the detailed route with met5 as its top layer; antenna diodes kept
       with the loads of repeated nets; the platform's excluded cells set
       dont_use
     - eco-extraction, this record

Stages
------

``make eco-gds sram-read`` ran from commit 32d5dbe with ``build/`` linked to an
empty folder. Synthesis, floorplan and placement ran on 8 threads, the clock tree
and global routing on 8, detailed routing and the change on 12. The base variant's
stages ran once, unbroken. The change ran three times on the same routed database,
each time from its own start, after the two faults below were mended in the flow
(commits ef1e173 and 2f6d2cb); no input of an earlier stage changed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 3 min 13 s
     - see the sign-off ``size`` figures below
   * - Floorplan
     - 1 min 9 s
     -
   * - Global placement
     - 13 min 11 s
     - 942 top-level buffers named into their module's scope
   * - Placement repair and legalization
     - 2 min 59 s
     - 10 more buffers named into scope
   * - Clock tree
     - 13 min 52 s
     - setup +0.340 ns, hold +0.150 ns (placement parasitics); 268 hold buffers
   * - Global routing
     - 17 min 22 s
     - overflow 0, no congested route; setup +0.066 ns, hold +0.145 ns (global
       routes)
   * - Detailed routing
     - 50 min 46 s
     - 0 violations; antenna rounds inserted 79, 14 and then no diodes
   * - Fill and final report
     - 4 min 9 s
     -

The global-routing stage's own check::

   overflow_check: full route 1 ends with overflow 0 (0 horizontal, 0 vertical at most in one cell)
   overflow_check: no overflow over the limit of 0

The clock tree step gave the same figures as the fifth pass's (setup +0.340 ns,
hold +0.150 ns after the tree, +0.066 ns and +0.145 ns after global routing), so
the clean-up of ``flow/post_cts.tcl`` left the tree as it was.

Engineering change
------------------

The change's extraction at the kit's maximum rules found 169 pins over its 0.70 ns
slew target at ss before any repair, on 41 nets. It repeated 39 of them, upsized 27
drivers, balanced the clock trees and repaired hold.

First run: antenna repair stopped
   With the repeated nets' 366 antenna diodes removed before the incremental
   router started, the route ended with 0 violations after two DRT-1231 reroutes,
   and the antenna check found 22 nets. ``repair_antennas`` then stopped::

      [INFO ANT-0002] Found 22 net violations.
      Signal 11 received
       2# odb::dbInst::getBBox() in /usr/local/bin/openroad.bin
       3# grt::RepairAntennas::setDiodeLoc(odb::dbInst*, odb::dbITerm*, int, bool, ...)

   The database saved ahead of the route (``eco_placed.odb``) gave the same stop
   in a fresh session within a minute. With ``set_debug_level GRT
   repair_antennas 3`` the last line before it was
   ``antenna u_sample_ring/u_bank0/net11309 insert 10 diodes``: the address net of
   a ring SRAM whose 58 diodes the change had removed, so the repair had to place
   them again beside the macro's pin. The base variant's routing stage had placed
   them without a fault. Cause of the stop inside the tool: not found. Fix: the
   diodes stay, and ``insert_buffer`` moves them to the repeater's output with
   the loads beside which they were placed.

Second run: a probe cell
   With the diodes kept, the clock step padded 172 early core_clk leaves (the
   upper pilot store's clock feed came out later), 373 nets were routed again
   with the same two DRT-1231 reroutes, and three antenna rounds took the
   violations from 25 nets to 4, 2 and 0 (24 and 4 diodes inserted). The final
   report then stopped::

      [WARNING PSM-0039] Unconnected instance u_pilot_estimator/u_rotate/wire12782/VPWR at location (1382.297um, 1993.455um).
      [ERROR PSM-0069] Check connectivity failed on VDD.

   ``wire12782`` had become a ``sky130_fd_sc_hd__probec_p_8``, whose supply pin
   lies on met5 where no strap reaches. The fill stage, which runs the change,
   sets no dont_use of its own, so the setup repair's sizing could pick a cell
   that the platform excludes. Fix: the change sets the platform's
   ``DONT_USE_CELLS`` before any repair.

Third run
   The change as signed off. Its extraction found 169 pins over the 0.70 ns target
   on 41 nets; it repeated 39 nets, upsized 27 drivers, kept 366 diodes with the
   repeated loads, padded 172 early core_clk leaves (one leaf upsized on each
   tree), and its setup repair by sizing took the two endpoints of the pilot
   rotation from -0.036 ns to +0.082 ns on its extraction (two cells sized up);
   hold needed no buffer. 373 nets were routed again (met5 allowed); two DRT-1231
   reroutes (``u_derotator/side_trim[0]`` and ``u_channel_interp/est_i[8]``, both
   ``RESET_B``) and then 0 violations; three antenna rounds took the antenna check
   from 27 nets to 5, 2 and 0 (87, 19 and 4 diodes). The detailed route left
   1,467 um of signal wire on met5. ``make sram-read``: upper pilot store +4.677 ns,
   lower +4.678 ns, ring banks +9.925 to +10.246 ns (estimates).

.. code-block:: text

   eco_clock: u_occ_core/u_mux/u_cell 172 pads, 1 leaves upsized, sinks from 2.831 to 3.230 ns
   eco_clock: u_occ_smp/u_mux/u_cell 0 pads, 1 leaves upsized, sinks from 2.929 to 3.518 ns
   eco: 373 nets to route again
   eco: detailed routing ended with 0 violations

Sign-off
--------

``SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1 make signoff`` at commit bec6b1a ran the own
checks, but the sign-off command refused the pair of flags at once (``SIGNOFF
ERROR: CI and releases compare figures with the record; write it in a run of your
own``); ``scripts/signoff_all.sh`` now refuses them too. The sign-off command then
ran twice side by side on the same databases, each with its own folder:
``--record`` on 8 jobs and ``--release`` on 7.

Own checks (``scripts/signoff_all.sh``, every one on the final database):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check_floorplan
     - pass, die 1,825.74 x 2,547.88 um (4,651,766 um2), starting utilization 46.06%
   * - clock_report
     - **fail**: core_clk at ss 3.216 ns insertion, 0.519 ns skew (limit 0.5),
       earliest register 2.696 ns, SRAM clocks 2.764 to 3.216 ns; smp_clk 3.355 /
       0.564 ns; tt core 1.824 / 0.352, smp 2.002 / 0.407; ff core 1.240 / 0.249,
       smp 1.413 / 0.316 (all within their limits)
   * - scan_shift
     - pass, 8 chains of 5,623 flops, 7,417 bits compared
   * - occ_pulse (RTL)
     - pass, 512 captures
   * - occ_netlist
     - pass at ss and ff, 64 captures each; 1,239 of 59,970 SDF cells annotated,
       all 28 controller cells
   * - reset_xcheck
     - pass, 22,720 samples, 9,228 estimates

The sign-off command (``--record``)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    6 of 6 items passed, 68 s
   PASS  equiv        6 of 6 items passed, 102 s
   PASS  crossings    16 of 16 items passed, 384 s
   PASS  coverage     3 of 3 items passed, 385 s
   PASS  bench        16 of 16 items passed, 409 s
   PASS  placement    4 of 4 items passed, 603 s
   PASS  antenna      1 of 1 items passed, 825 s
   PASS  power        5 of 5 items passed, 991 s
   PASS  parasitics   3 of 3 items passed, 1124 s
   FAIL  electrical   22 of 28 items passed, 1127 s
           fail slew/func/ss_100C_1v60: 113 pins over; worst u_pilot_estimator/u_store0/u_sram/din0[20] 1.381 ns (at most 0.75), u_pilot_estimator/u_store0/u_sram/din0[27] 1.321 ns (at most 0.75)
           fail slew/func/tt_025C_1v80: 2 pins over; worst u_pilot_estimator/u_store0/u_sram/din0[20] 0.8853 ns (at most 0.75), u_pilot_estimator/u_store0/u_sram/din0[27] 0.8472 ns (at most 0.75)
           fail slew/shift/ss_100C_1v60: 113 pins over; worst u_pilot_estimator/u_store0/u_sram/din0[20] 1.381 ns (at most 0.75), u_pilot_estimator/u_store0/u_sram/din0[27] 1.321 ns (at most 0.75)
           fail slew/shift/tt_025C_1v80: 2 pins over; worst u_pilot_estimator/u_store0/u_sram/din0[20] 0.8853 ns (at most 0.75), u_pilot_estimator/u_store0/u_sram/din0[27] 0.8472 ns (at most 0.75)
           fail slew/capture/ss_100C_1v60: 113 pins over; worst u_pilot_estimator/u_store0/u_sram/din0[20] 1.381 ns (at most 0.75), u_pilot_estimator/u_store0/u_sram/din0[27] 1.321 ns (at most 0.75)
           fail slew/capture/tt_025C_1v80: 2 pins over; worst u_pilot_estimator/u_store0/u_sram/din0[20] 0.8853 ns (at most 0.75), u_pilot_estimator/u_store0/u_sram/din0[27] 0.8472 ns (at most 0.75)
   FAIL  slack        64 of 66 items passed, 1134 s
           fail setup/func/ss_100C_1v60: -0.087947 ns (at least 0), u_pilot_estimator/u_rotate/x_q[0][6]$_DFF_P_/Q to u_pilot_estimator/u_rotate/y_q[1][19]$_DFF_P_/D; 2 of 11539 endpoints miss, by 0.1485 ns in all
           fail setup/capture/ss_100C_1v60: -0.087947 ns (at least 0), u_pilot_estimator/u_rotate/x_q[0][6]$_DFF_P_/Q to u_pilot_estimator/u_rotate/y_q[1][19]$_DFF_P_/D; 2 of 17165 endpoints miss, by 0.1485 ns in all
   PASS  corners      15 of 15 items passed, 1141 s
   PASS  grid         7 of 7 items passed, 1242 s
   PASS  macros       7 of 7 items passed, 1490 s
   PASS  ir           2 of 2 items passed, 1494 s
   PASS  exceptions   3 of 3 items passed, 1820 s
   PASS  clocks       27 of 27 items passed, 1820 s
   PASS  constrained  26 of 26 items passed, 1820 s
   PASS  sdc          32 of 32 items passed, 1820 s
   FAIL  routing      5 of 6 items passed, 2026 s
           fail top_layer: 8 nets above met4: net10728 on met5 at 1112.740 1541.900 um, u_pilot_estimator/eco_repeater_3713845 on met5 at 1400.700 2028.100 um, u_pilot_estimator/u_rotate/eco_repeater_1013818 on met5 at 1349.180 1538.
   PASS  gatesim      20 of 20 items passed, 2058 s
   PASS  lvs          10 of 10 items passed, 2195 s
   PASS  mutants      2 of 2 items passed, 2468 s
   PASS  rtl          7 of 7 items passed, 2764 s
   PASS  drc          3 of 3 items passed, 3120 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL galatia_sync (not signed off): 26 passed; failed: routing, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

It ran with an empty ``signoff/pending``, so every miss counts as failed; the
rows written after it list them. The recorded figures (runs/signoff.csv): setup
-0.088 ns, hold +0.065 ns, 54,724 cells synthesized, cell area 495,174 um2,
wire length 1,932,200 um, power 114.89 mW on the workload.

Setup: the same path as on the fourth pass, from
``u_pilot_estimator/u_rotate/x_q[0][6]`` to ``y_q[1][19]``, -0.088 ns against
-0.104 ns then. The change's sizing read +0.082 ns on its extraction of the
database before its own route; the rerouting of 373 nets and the antenna rounds
moved the wires, and sign-off reads the result.

Slew: the worst pins are the upper pilot store's write data. ``din0[20]`` is on
``u_store0/net13626``, driven by ``eco_repeater_1413823`` (buf_8) 548 um from the
pin with 49 antenna diodes; ``din0[27]`` on ``net13633``, its repeater 514 um away
with 55 diodes. The change had found these nets 600 to 960 um from their buf_16
drivers; the halfway point of their route fell on the macro, and the nearest clear
edge lay far from the pins, so the repeater relieves little of the wire and drives
it with a weaker cell than before. Next: a repeater on the macro's edge beside the
pins, as strong as the driver.

Clock skew: the upper pilot store's clock comes last (3.216 ns) through its
repeated feed (``sram_clock_0``, 1,538 um with 47 diodes kept), and the 172 leaf
pads that the change added to meet it were timed before their nets were routed.

Attempts on setup and slew
--------------------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Setup (ns)
     - Slew pins over at ss, worst (ns)
   * - Fourth pass, engineering change
     - repeaters on nets over 150 um, clock balance, hold; nominal extraction
     - -0.104
     - 83, 0.908
   * - Fifth pass, corner-extraction trials
     - the kit's maximum rules, clock nets repeated, sizing setup repair
     - not signed off (the build was lost)
     - not signed off
   * - Sixth pass, engineering change
     - the same with diodes kept, excluded cells dont_use
     - -0.088
     - 113, 1.381

The release run (``--release``, 7 jobs) on the same databases ended::

   SIGNOFF FAIL galatia_sync (not signed off): 27 passed; failed: routing, slack, electrical; not applicable: frozen, rebuilt, levels, faults

Not run
-------

``make views`` was not run on this database. The tt corner of the OCC netlist
simulation was not run. The integration guide's tables were not renewed.
