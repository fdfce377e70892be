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

Global routing repaired with a 20% slew margin and ended the first route with no
overflow (three incremental routes warned of congestion, GRT-0115). Setup on the
global routes fell to +0.059 ns at ss (+0.157 on the second pass); hold was
+0.142 ns at ff. The repair after the antenna diodes was dropped: with placement
parasitics in place of the global routes (which had stopped it with EST-0104), the
legalization after it crashed the router's incremental update (signal 11 in
``GlobalRouter::addDirtyNet``) and cost a 27-minute stage. Detailed routing took
62 minutes and ended with no violation after eight iterations and two antenna
rounds (24 nets, then 5).

Engineering change
------------------

``flow/eco.tcl`` runs on a copy of the routed database in the eco variant before
metal fill. It reads the base variant's extraction, lists the signal nets over
the slew limit, puts a buf_8 halfway between each slow net's driver and its loads
where they lie over 150 um away, and upsizes weak drivers. Only new and resized
cells are legalized, the nets whose pins changed are routed again, antennas are
repaired, and fillers go back in.

Tried first on the second pass's routed database, repair_design against the
extraction gave its new nets wire loads only and put long-wire buffers in the
wrong places (3.3 ns of slew after routing), and on placement parasitics it
crashed. The repeaters cut that database's pins over the limit from 297 to 139
(``signoff run --only electrical``), the rest being the old tree's branch nets,
which the change leaves alone.

Not done
--------

The synthesis change that fixes most of the rtl check (``runs/rtl-register-match.rst``)
needs a rebuild from synthesis and is not in this pass.
