Spare cells on the grade's first placement
==========================================

The 90 MHz grade is the first base layout with spare cells for metal-only changes.
``flow/spare_cells.tcl`` adds them after global placement, in the placement repair
stage's first hook right after the chains are stitched, so that repair, detailed
placement, the clock tree and the later stages see them as they see every other
cell. Each group holds ten cells and one tie:

.. list-table:: One spare group
   :header-rows: 1

   * - Cell
     - Master
     - Inputs
     - dont_touch
   * - ``flop``
     - ``sdfrtp_1``
     - CLK, D, SCD, SCE low, RESET_B high
     - no
   * - ``nand_0``, ``nand_1``
     - ``nand2_1``
     - low
     - yes
   * - ``nor_0``, ``nor_1``
     - ``nor2_1``
     - low
     - yes
   * - ``inv_0``, ``inv_1``
     - ``inv_2``
     - low
     - yes
   * - ``mux``
     - ``mux2_1``
     - low
     - yes
   * - ``xor``
     - ``xor2_1``
     - low
     - yes
   * - ``buf``
     - ``buf_2``
     - low
     - yes
   * - ``tie``
     - ``conb_1``
     - drives the group's ``_low`` and ``_high`` nets
     - yes

Cells are named ``spare_<domain>_<group>_<cell>``, for example
``spare_smp_12_flop``. Outputs are left open. A group is 82.6 um2, 31 um of one
row. The flop is left free of dont_touch, because the tree builder stops on a
dont_touch flop (ODB-0370). It is a scan flop with its scan pins tied, off the
chains, so that a later change can stitch it in.

Placement of the groups
-----------------------

The script takes each domain's flops by the functional clock at their clock pin
(scan_clk left out) and lays a grid over the core. A square that holds 8 or more
flops of a domain gets a group of that domain, on the flop nearest the square's
centre, and a group closer than half a pitch to a busier square's group is dropped.
The pitch is the one from 150 to 200 um, in 5 um steps, whose groups come nearest
1% of the standard-cell area. Nothing in the script names a coordinate or a unit,
so a new floorplan moves the groups with the logic.

Run: the grade's global placement (main line at commit 78ac40d, release 1.0
floorplan, ``3_3_place_gp.odb`` md5 b725c4eea2ffecc9e8bc5cb1da41eed2) was copied
to ``build/flow`` and taken through ``do-3_4_place_resized do-3_5_place_dp
do-3_place`` on 2 threads, with ``PRE_RESIZE_TCL`` naming a copy of
``flow/pre_resize.tcl`` that sources ``flow/spare_cells.tcl`` after
``flow/scan_stitch.tcl`` (1 min 17 s, log ``build/place_spare.log``)::

   spare_cells: core_clk 3032 flops
   spare_cells: smp_clk 2467 flops
   spare_cells: reg_clk 192 flops
   spare_cells: pitch 150 um gives 75 groups, 1.35% of 458024 um2
   spare_cells: pitch 175 um gives 66 groups, 1.19% of 458024 um2
   spare_cells: pitch 195 um gives 57 groups, 1.03% of 458024 um2
   spare_cells: pitch 200 um gives 50 groups, 0.90% of 458024 um2
   spare_cells: pitch 195 um
   spare_cells: 57 groups of 11 cells, 4707.0 um2, 1.03% of the 458024 um2 of standard cells

The stage gave ``3_place.odb`` md5 c0b6c5172ee3c813e3ad4575b507a423, and a second
run of the same stage from the committed script gave the same sums for the database
and the chain report.

Spare cell report
-----------------

``scripts/spare_report.tcl`` reads a database with its constraints and writes
each group's place, spread and cells, its own domain and the nearest one, each with
the distance from the group's centre to the nearest flop of that domain, and the
totals per domain. It fails on a missing cell kind, an input that is not on its
group's tie, an output with a load, a gate or tie without dont_touch, a group more
than 100 um from its own domain's flops or spread over more than 60 um, and a
domain without a group.

.. list-table:: Spare groups per domain (``build/flow/spare_cells.rpt``, ``build/flow/spare_cells_cts.rpt``)
   :header-rows: 1

   * - Domain
     - Groups
     - Cells
     - Area (um2)
     - Share after placement
     - Share after the tree
   * - core_clk
     - 28
     - 308
     - 2,312.2
     - 0.49%
     - 0.47%
   * - smp_clk
     - 27
     - 297
     - 2,229.6
     - 0.48%
     - 0.46%
   * - reg_clk
     - 2
     - 22
     - 165.2
     - 0.04%
     - 0.03%
   * - Total
     - 57
     - 627
     - 4,707.0
     - 1.01% of 467,339 um2
     - 0.96% of 489,153 um2

The share falls as repair and the tree add cells. After detailed placement the
largest spread of a group is 35.0 um and its largest distance to its own domain
12.9 um. Two groups lie nearer another domain's flops than their own, where the
domains meet::

   group spare_core_08  1266.15  501.84 ... core_clk 12.9 smp_clk 7.4 11 ...
   group spare_reg_01    897.00  251.60 ... reg_clk   7.2 smp_clk 2.5 11 ...

The report was seen to fail on two damaged copies of the placed database
(``build/spare_fault``):

.. list-table::
   :header-rows: 1

   * - Damage
     - Report
   * - ``spare_smp_03_nand_0/A`` left open; ``spare_reg_01_buf`` made to drive ``spare_reg_01_inv_0``
     - ``SPARE REPORT FAIL: 6 faults`` (three gates not dont_touch, two inputs off the tie, ``spare_reg_01_buf/X drives spare_reg_01_used``)
   * - ``spare_smp_12_flop`` renamed ``unused_smp_12_flop``
     - ``SPARE REPORT FAIL: 1 faults`` (``spare_smp_12 has no sdfrtp``)

Repair, the tree and routing
----------------------------

Every step that could remove or resize a cell was read for its effect on the
groups. ``remove_buffers`` runs only in the floorplan and at the start of global
placement, before the groups exist. ``repair_design`` and ``repair_timing`` leave
dont_touch cells alone, and the flow's own sizing loops
(clock buffer upsizing in ``flow/post_cts.tcl``, slow drivers in ``flow/eco.tcl``,
clock pads in ``flow/eco_clock.tcl``) choose only ``clkbuf`` cells or drivers of a
slow net, and a spare output drives nothing. The flop has no dont_touch, but it
drives nothing, has no timing path and no clock, so no repair selects it. The
name of no spare cell has the form that ``flow/buffer_scope.tcl`` renames.

Each spare cell's master, dont_touch flag and pin nets were listed from each
database and compared:

.. list-table::
   :header-rows: 1

   * - Database
     - Stage work
     - Spare cells
   * - grade ``3_place.odb``
     - 96 cells resized, 263 buffers added
     - 627, as created
   * - grade ``4_cts.odb`` (5 min 30 s, ``build/cts_spare.log``)
     - tree of 227 buffers, 252 hold buffers, 9 resized
     - the same 627, unchanged
   * - release 1.0 ``5_1_grt.odb``
     - 565 resized, 224 buffers added, 3 removed
     - the same 616, unchanged

The global-routing row comes from a trial of the same script on release 1.0's
placement (56 groups), since that stage of the grade was not run. No ODB-0370 or
other error was raised in any stage.

Placement timing with ideal clocks (``flow/timing.tcl``) moved within what the
thread count alone can move. The reference is the main line's own run of the stage
without spares, on the configuration's 4 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Without spares
     - With spares
   * - core_clk setup at ss (ns)
     - +0.664
     - +0.647
   * - smp_clk setup at ss (ns)
     - +3.924
     - +3.982
   * - core_clk hold at ff (ns)
     - +0.086
     - +0.087
   * - Slew limits broken
     - 11
     - 7

Scan check
----------

The own scan check took every cell of a scan flop type as a scan flop and failed
when one was on no chain (review finding DR-27). It now lists the scan flops named
``spare_*`` that are on no chain and counts them apart. Runs on the placed database
with spares (``build/scan_check``):

.. list-table::
   :header-rows: 1

   * - Check
     - Database
     - Result
   * - before the change
     - with spares
     - ``SCAN CHECK FAIL``: 57 scan flops are on no chain: ``spare_smp_24_flop spare_reg_00_flop ...``
   * - after the change
     - with spares
     - ``SCAN CHECK PASS``: 8 chains of 5631 flops ... 60 synchronizer, reset_sync and OCC flops and 57 spare flops off the chains
   * - after the change
     - one spare flop renamed ``unused_smp_12_flop``
     - ``SCAN CHECK FAIL``: 1 scan flops are on no chain: ``unused_smp_12_flop``

``scripts/scan_shift_sim.sh`` on the same database and chain report wrote the
netlist with the spare cells, passed the chain check on it and shifted every chain
(56 s, ``build/scan_shift.log``)::

   SCAN SHIFT PASS: 8 chains, 5631 flops, 7409 bits compared

Sign-off
--------

The early run on the placed database with spares (``signoff run
signoff/galatia_sync_90.toml --early .../3_place.odb -j 2``, 1 min 54 s,
``build/signoff_early.log``) ended ``SIGNOFF PARTIAL galatia_sync_90 (not signed
off): 5 passed``: lock, placement (taps, 59,023 cells), constrained, exceptions
and sdc. The constrained check counts the tied clock pins as constant, not as
unclocked::

   pass clock/func: 0 register clock pins have no clock
   pass endpoints/func: 0 endpoints are unconstrained
   pass registers: 0 registers are clocked in no mode

The netlist checks that otherwise need a final layout were run with the placed
database standing in as ``6_final.odb`` (``-D final=build/placed_as_final``):
structure passed (no unlisted constant output, unread input or undriven net),
equiv proved all 5,693 registers of the synthesized netlist equal (the 57 spare
flops, which nothing reads, are not among them), and crossings passed (17 of 17).

Not run
-------

The grade has no routed layout yet, so detailed routing, the two rounds of the
engineering change and a whole sign-off run with spares were not run: drc, lvs,
antenna, gatesim, power and the final equiv and rtl in particular. The spare
gates' outputs are open and their inputs tied, so equiv and rtl are expected to
pass as on the placed database, with the spare flops as registers that no output
reads. gatesim is expected to see the spare flops at an unknown value for the
whole run, with no load to carry it. The CI flow stops at global placement, before
the groups exist, so the CI early run does not see them.
