Release 1.0: sign-off from a clean checkout
===========================================

Release 1.0 is the database that ``make signoff`` builds from a clean checkout with
an empty build folder. The checkout was a fresh clone of commit a2de82e, whose flow,
constraints and RTL are those of the eighth pass (commit 4b744aa) with comments and
documents changed since. Its ``build`` link pointed at a new, empty folder, and
``SIGNOFF_RECORD=1 make signoff`` ran every stage from synthesis to the second round
of the engineering change and its GDS, then the sign-off command and the own checks.
``make views`` and the release run followed on the same build folder.

Stages
------

Each stage ran at the flow's pinned thread counts (4 through placement, 8 for the
clock tree and global routing, 12 for detailed routing and both rounds of the
change). ``.ci/run`` ran beside placement and the clock tree, and two short
single-thread database reads beside them; nothing else ran on the machine. The
times are those of the stage's last database in the build folder.

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Took
   * - synthesis
     - 00:24:46
     - 2 min
   * - floorplan, scan swap
     - 00:25:51
     - 1 min
   * - placement and repair
     - 00:39:18
     - 13 min
   * - clock trees
     - 00:50:59
     - 12 min
   * - global routing
     - 01:06:34
     - 16 min
   * - detailed routing, fill, base GDS
     - 01:48:42
     - 42 min
   * - first round of the change (repeaters)
     - 02:26:21
     - 38 min
   * - second round of the change, fill, extraction
     - 02:55:55
     - 30 min
   * - GDS of the eco variant, ``make sram-read``
     - 03:00:03
     - 4 min
   * - sign-off command and own checks
     - 03:40:25
     - 40 min
   * - all of ``make signoff``
     - from 00:22
     - 3 h 18 min

Every database of the clean build is byte for byte the database of the eighth pass,
which reused the sixth pass's base stages and ran its second round in a copy of the
build folder. ``md5sum`` gave the same sum for the synthesized netlist and for
``1_synth.odb``, ``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``,
``5_1_grt.odb``, ``5_route.odb`` and ``6_final.odb`` of the base variant,
``eco_slew_placed.odb`` and ``eco_slew.odb`` of the first round, and
``eco_placed.odb``, ``6_final.odb``, ``6_final.v`` and ``6_final.def`` of the eco
variant. The SPEF and GDS files differ only where they carry the date they were
written. The figures of the eighth pass therefore stand for this database, and the
sign-off below confirms them.

Sign-off
--------

The sign-off command ran from the clean clone, which has no locked limits beside it,
so its lock check was not applicable there (the release run below compared it). It
ended::

   PASS  electrical   28 of 28 items passed, 771 s
   PASS  slack        66 of 66 items passed, 777 s
   PASS  clocks       27 of 27 items passed, 950 s
   PASS  routing      6 of 6 items passed, 1267 s
   PASS  lvs          10 of 10 items passed, 1448 s
   PASS  rtl          7 of 7 items passed, 1675 s
   PASS  drc          3 of 3 items passed, 2418 s
   SIGNOFF PASS galatia_sync: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The recorded figures in ``runs/signoff.csv`` came out the same as those of the eighth
pass, so the file did not change. The figures of the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
   * - Setup, worst (ns)
     - +0.008 (0.007614, func and capture, ss, ``u_pilot_estimator/u_rotate``)
   * - Hold, worst (ns)
     - +0.058 (shift, ff)
   * - Slew at ss
     - 0 pins over 0.75 ns, worst 0.682 ns (``u_sample_ring/u_bank1/u_sram/addr0[2]``)
   * - SRAM output load
     - 7.076 fF worst at tt (``u_store0`` ``dout1[28]``), limit 27.56 fF
   * - Port skew, clock-pin slew at tt
     - 0.116 ns core_clk at ss, 0.226 ns scan_clk in shift; 123.8 ps
   * - Routing
     - 0 violations, 0 opens, 0 shorts, no net above met4; 1,941,231 um, 0 um on met5
   * - IR drop
     - VDD 0.157% (2.82 mV), VSS 0.129% (2.32 mV)
   * - Power on the workload
     - 115.75 mW (estimate, SRAM power from Liberty only)
   * - Cells, area
     - 54,724 synthesized; cell area 497,465 um2; die 4,651,766 um2

Own checks (``scripts/signoff_all.sh``, same database), from 03:00 to 03:16, all
passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check_floorplan
     - pass
   * - clock_report
     - core_clk 3.344 / 0.395 ns at ss, 1.903 / 0.298 at tt, 1.327 / 0.250 at ff;
       smp_clk 3.355 / 0.563 at ss (insertion / skew)
   * - scan_shift
     - 8 chains of 5,623 flops, 7,417 bits compared
   * - occ_pulse
     - 512 captures, two pulses each at the functional period
   * - occ_netlist
     - 64 captures at ss and 64 at ff on the final netlist with routed delays
   * - reset_xcheck
     - 22,720 samples, 9,228 estimates, no unknown control output

``make final-image`` on the same database wrote a picture identical to
``runs/routed.png``.

``make sram-read`` gave the same read slacks as the eighth pass: 4.704 ns for the
upper pilot store, 4.692 ns for the lower one and 9.921 to 10.246 ns for the ring
banks (estimates on the SRAM's typical view).

Hand-off views
--------------

``make -j 4 views`` took 3 min 21 s and ended::

   VIEWS CHECK PASS: 242 signal pins and VDD, VSS agree in the LEF, 2 netlists, 3 timing models, 3 SPEF and the GDS labels

The LEF abstract, both netlists, the three timing models and the three flat
constraint files are byte for byte those written from the eighth pass's database.

Release run
-----------

The release run read the clean build folder from the project's workspace, where the
locked limits lie beside the checkout, at commit 7c69eb5 (documents changed since
a2de82e), from 03:54 to 04:45::

   signoff run signoff/galatia_sync.toml -D results=build/flow/results/sky130hd/galatia_sync/base \
     -D final=build/flow/results/sky130hd/galatia_sync/eco -j 12 --release --out build/signoff/release

It ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2663 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS galatia_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures are those of the recorded run.

Continuous integration
----------------------

``.ci/run`` passed on commit a2de82e in a fresh clone with an empty HOME (2 passed,
0 failed, the test step 1,029 s), beside the placement of this build.
It passed again on commit cddc7b7, which carries this record, after the release run
(2 passed, 0 failed, the test step 830 s).

Not run and weaknesses
----------------------

- The OCC simulation of the final netlist runs at ss and ff only, not at tt.
- The setup margin is 0.008 ns, in func and capture mode at ss inside the pilot
  rotation. The second round sizes for 0.10 ns on its own extraction, and its route
  gives 0.064 ns of that back.
- The upper pilot store's clock feed runs from a tree tap below the lower store, over
  a 2,371 um route with one clkbuf_16 in its middle. A tap in the north-east was not
  tried.
- The second round pads 609 core_clk leaves, timed before their nets are routed.
- The slow-net search is written in both rounds of the change, once for repeaters and
  once for driver sizing. Two more pairs of repeated code stand in the stages before
  the change: the leaf walk of ``clock_leaves`` and the register move in
  ``flow/post_cts.tcl``, and the sharing of chains by flop count in
  ``flow/scan.tcl`` and ``flow/scan_stitch.tcl``. Merging them changes the inputs of
  the clock-tree and floorplan stages, so it waits for a pass that rebuilds them.
- The bench's runs take about 63 s in sign-off's count, over its advice of 40 s
  (README, section Continuous integration).
