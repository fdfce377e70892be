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
   See below.
