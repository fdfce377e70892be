Third full pass
===============

This pass has two parts. First, ``make signoff`` ran once, uninterrupted, in a
fresh clone of commit 41bef5c with an empty build folder. Second, the clock tree
was rebuilt and an engineering-change stage was added, and the layout was made
again from the same placement. The RTL is the frozen RTL of commit 4be33a2
throughout.

Run from an empty build folder
------------------------------

``SIGNOFF_RECORD=1 make signoff`` on a clone of 41bef5c, with ``build/`` linked to
an empty folder, took 3 h 20 min and ended with exit status 0. It made every
stage from synthesis to GDS, ran the project's own checks and then the sign-off
command in all three modes at ss, tt and ff::

    SIGNOFF OPEN galatia_sync (not signed off): 26 passed; open: rtl, clocks, electrical;
    not applicable: frozen, rebuilt, levels, faults, record

Every database matched the second full pass bit for bit where compared
(``1_synth.odb`` and ``3_place.odb`` by checksum), and the sign-off figures were the
same: setup +0.460 ns, hold +0.070 ns, clock-pin slew 202.5 ps at tt, 297 pins over
the slew limit at ss, 1,611 registers open in rtl. IR passed this time (the feed
points had been corrected after the second pass). The own checks gave
check_floorplan, scan_shift, occ_pulse and reset_xcheck pass and clock_report open
(core_clk skew).

.. list-table:: Stage times of the run from an empty folder
   :header-rows: 1

   * - Stage
     - Time (s)
   * - Global placement
     - 729
   * - Placement repair and legalization
     - 107
   * - Clock tree
     - 651
   * - Global routing
     - 1,134
   * - Detailed routing
     - 5,211
   * - Fill and final report
     - 226
   * - Whole run, sign-off included
     - 12,024

Clock tree
----------

The second pass's clock-pin slew (202.5 ps at tt, limit 150) and core_clk skew
(0.670 ns at ss, limit 0.5) had one cause. The tree builder stops dividing its
H-tree once a branch holds fewer than 15 clusters, so each of its last branch
buffers drove up to 19 leaf buffers spread over as much as 1.1 mm. The net
``clknet_2_3__leaf_core_domain_clk`` carried 0.49 pF of wire, its far leaf buffers
saw a 0.64 ns edge at tt, and their 40 sinks then saw 0.20 ns. The same net
delayed its branch by 0.9 ns at ss against 0.58 ns for the lighter ones.

``flow/post_cts.tcl`` now splits such branch nets among copies of their driver
placed beside it, in location groups of up to five, so the depth of the tree is
unchanged. The clock-gate step read its arrivals with ``test_mode`` and
``scan_en`` free, which put the pilot estimator's gated registers 0.39 ns late by
its reckoning when they were 0.32 ns early, and it hung both gates on the mux's
own net, which delayed every sink by 0.46 ns. It now uses functional case
analysis, never picks the mux's net, and gives a gate that stays late a clkbuf_16
beside the mux. Leaves split by location at 0.15 ns (ss, placement parasitics)
in two rounds, skipping the tree builder's dummy loads, which had blocked most
splits, and once more after the later steps. Late SRAM clock buffers climb more
than one level, and leaves more than 0.30 ns before their domain's latest sink
get clkbuf_2 pads.

.. list-table:: Clock trees after the tree step (placement parasitics, no derate)
   :header-rows: 1

   * - Figure
     - Second pass
     - Third pass
   * - core_clk insertion / skew, ss (ns)
     - 3.399 / 0.383
     - 2.920 / 0.331
   * - smp_clk insertion / skew, ss (ns)
     - 3.576 / 0.420
     - 3.368 / 0.383
   * - core_clk insertion / skew, tt (ns)
     - 1.934 / 0.226
     - 1.634 / 0.203
   * - Leaves split
     - 20
     - 282
   * - Setup / hold after the tree (ns)
     - +0.266 / +0.150
     - +0.814 / +0.150

Routing
-------

Global routing (27 minutes) repaired with a 20% slew margin and ended the first route with no
overflow (three incremental routes warned of congestion, GRT-0115). Setup on the
global routes fell to +0.059 ns at ss (+0.157 on the second pass); hold was
+0.142 ns at ff. The repair after the antenna diodes was dropped: with placement
parasitics in place of the global routes (which had stopped it with EST-0104), the
legalization after it crashed the router's incremental update (signal 11 in
``GlobalRouter::addDirtyNet``) and cost a 30-minute stage. Detailed routing took
62 minutes and ended with no violation after eight iterations and two antenna
rounds (24 nets, then 5).

Routed clock trees
------------------

``scripts/clock_report.sh`` on the routed database with its extraction (no
derate):

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk insertion / skew (ns)
     - smp_clk insertion / skew (ns)
   * - ss
     - 3.007 / **0.610** (limit 0.5)
     - 3.331 / 0.565
   * - tt
     - 1.757 / 0.435
     - 1.961 / 0.347
   * - ff
     - 1.239 / 0.346
     - 1.381 / 0.252

Routing widened core_clk's skew from 0.331 to 0.610 ns. The earliest sinks
(2.397 ns) hang on unpadded split leaves below ``clkbuf_2_0__f_core_domain_clk``,
and the latest on leaves whose pads were judged on placement parasitics and
overshot once routed (``clkbuf_leaf_16_core_domain_clk`` at 2.997 ns behind
``leaf_clock_pad_116``), and on ``clock_split_buffer_71``, a copy placed beside its
leaf that drives a single far sink (3.007 ns, 0.494 ns of slew at ss). Four such
single-sink copies carry the worst clock-pin slew (0.494, 0.415, 0.359 and
0.281 ns at ss); every other leaf stays under 0.19 ns at ss. Placing such a copy
beside its sink, and padding early leaves on the extracted arrivals, are the next
steps; neither was run.

Engineering change
------------------

``flow/eco.tcl`` (``make eco-gds``) runs on a copy of the routed database in the
eco variant before metal fill. It reads the base variant's extraction, lists the
signal nets over the slew limit, puts a buf_8 halfway between each slow net's
driver and its loads where they lie over 150 um away, and upsizes weak drivers.
Only new and resized cells are legalized, the nets whose pins changed and the
nets of their neighbours are routed again, antennas are repaired, and fillers go
back in.

Tried first on the second pass's routed database, repair_design against the
extraction gave its new nets wire loads only and put long-wire buffers in the
wrong places (3.3 ns of slew after routing), and on placement parasitics it
crashed. The repeaters cut that database's pins over the limit from 297 to 139
(``signoff run --only electrical``), the rest being the old tree's branch nets,
which the change leaves alone.

On this pass's database it found 20 pins over the slew limit and one over the
capacitance limit at ss, on two signal nets (``u_sample_ring/net11184`` and
``net11176``, buf_12 drivers about 1 mm from an SRAM address pin), and inserted two
repeaters. Its detailed route first stopped with DRT-1231 on
``u_pilot_estimator/u_vector/angle[2]``'s RESET_B pin, whose net it had not
touched. Once that net was unrouted too the route went on, but it ended after 64
iterations with 202 violations that no iteration removed. The change was
therefore not signed off, and ``make signoff`` reads the base variant. The cause
of the 202 violations was not examined.

Sign-off
--------

``SIGNOFF_RECORD=1 make signoff`` on commit 0495617 rebuilt the base GDS and ran
the sign-off command beside the own checks::

    SIGNOFF FAIL galatia_sync (not signed off): 25 passed; failed: slack, electrical;
    open: rtl, clocks; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass
     - Third pass
   * - Setup, worst (ns)
     - +0.460 (func, ss)
     - +0.603 (func and capture, ss)
   * - Hold, worst (ns)
     - +0.070 (shift, ff)
     - **-0.011** (shift, ff, fe_valid to fe_valid_q)
   * - Clock-pin slew at tt (ps)
     - 202.5, 3,361 pins over
     - 369.7, 4 pins over
   * - Pins over 0.75 ns at ss
     - 297, worst 1.086 ns
     - 98, worst 1.099 ns
   * - SRAM output load, worst (fF)
     - 27.14
     - **29.06** (limit 27.56)
   * - core_clk skew at ss (ns, own report)
     - 0.670
     - 0.610
   * - SRAM read slack at ss (ns, estimate)
     - +2.806
     - +3.091

Three misses are new. The hold miss is one input port path in shift mode, where
the rebuilt smp_clk tree now reaches the register earlier (its earliest sink at
2.766 ns against 2.980). The upper pilot store's ``dout1[29]`` routed longer. The
clock-pin slew now fails on four pins only, all behind single-sink split copies.
The own checks gave check_floorplan, scan_shift (final database), occ_pulse and
reset_xcheck pass and clock_report open (core_clk skew).

Slack and electrical failed rather than stood open because their new items
(the hold path and the SRAM output load) were listed in ``signoff/pending`` only
after this run. DRC (0), LVS (10 of 10), antenna, routing, crossings,
constrained, exceptions, IR (0.156%), power (114.88 mW), gatesim, coverage
(99.1% of lines, 98.6% of branches) and mutants passed, and rtl gave the same
1,611 open registers as before. The run took 58 minutes, the DRC deck most of it.

Not done
--------

The synthesis change that fixes most of the rtl check (``runs/rtl-register-match.rst``)
needs a rebuild from synthesis and is not in this pass.
