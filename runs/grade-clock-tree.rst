Clock trees of the grade
========================

The grade's trees were built on the placement of the main line at 3bc2935 (pilot
stores flush east around the 880 um gap, port flops beside their pins, spare
groups), copied from its full flow so that only the tree stage ran. Two runs of
``make cts`` were made with 4 threads: cts-r1 at 7780ae1 and cts-r2 at 8f6e589.
Tree-only trials (t1, t2) ran the same hooks without repair. Every figure below is
from placement parasitics, since no run was routed. Rising arrivals come from
``scripts/clock_report.sh DATABASE placement`` without derates. Setup and hold come
from the stage's own report (``flow/stage_timing.tcl``, both corners, flow
constraints with the derates). SRAM timing rests on the kit's typical view.

Plan
----

Each clock domain is split into regions of at most 450 um width plus height and 300
sinks, each with a clkbuf_16 tap at its centroid. The bin, estimate and time-sample
flops and the front-end flops each get a port tap, and every SRAM clock pin joins
the region nearest it. The tree builder is given the tap nets alone (``-clk_nets``).
Above the taps ``flow/post_cts.tcl`` lays a trunk from the mux to a split point,
chosen late on the core path (1376, 896 um), and a feed of its own from there to
each tap, with a repeater every 900 um. The unit clock gates sit beside the trunk's
last buffer and drive their own wire to the split point, so gated and free registers
have the same depth. Taps are then balanced by delay cells at the start of their
feeds (core to its latest tap, smp to within 0.30 ns of it), and one delay cell at
the core mux brings the mean core_clk arrival to the east-edge budget's 1.15 ns at
ff. scan_clk, which the port drove unbuffered from the south edge to all three
muxes, gets a clkbuf_16 at its pin and a feed to each mux (cts-r2).

Tap means before balancing in t1 lay 2.40 to 3.06 ns (core, derated) and the gated
taps 3.1 to 3.34 ns, since a gate below the split point added a stage. With the gates
beside the trunk's last buffer (t2) the gated taps came to 2.9 to 3.1 ns, the tap
delay cells fell from 88 to 73, and smp's latest sink from 3.646 to 3.413 ns (flow
figure, derated)::

   post_cts: core_clk mean arrival 1.072 ns at fast, 2.840 ns at slow, after 0 root delay cells
   post_cts: core_clk mean arrival 1.164 ns at fast, 3.080 ns at slow, after 1 root delay cells
   post_cts: 0 leaf pad buffers

In cts-r1 the bins failed hold in the shift-mode checks of the flow constraints. The
unbuffered scan_clk net reached the muxes 1.8 to 1.9 ns after the pin at ss, and
scan_clk's mean (sign-off's measure) was 1.970 ns at ff against core_clk's 1.173 ns,
0.80 ns after it, where the budget allows 0.47 ns. The bin flops sat 0.10 ns after
scan_clk's mean. cts-r2 adds the scan_clk feeds.

Results
-------

.. list-table:: Tree at the end of the stage, cts-r2, placement parasitics (ns)
   :header-rows: 1

   * - Corner
     - core_clk insertion / skew
     - core_clk mean
     - smp_clk insertion / skew
     - reg_clk insertion
   * - ss
     - 3.266 / 0.315
     - 3.094
     - 3.225 / 0.432
     - 3.747
   * - tt
     - 1.842 / 0.200
     - 1.722
     - 1.838 / 0.296
     - 2.094
   * - ff
     - 1.261 / 0.155
     - 1.171
     - 1.270 / 0.225
     - 1.417

.. list-table:: Before and after (ns)
   :header-rows: 1

   * - Figure
     - Old tree code (trial on the grade placement)
     - cts-r1
     - cts-r2
   * - smp_clk latest sink, ss
     - 3.671
     - 3.225
     - 3.225
   * - slow setup after the stage
     - +0.294
     - +1.086
     - +1.100
   * - slow hold after the stage
     - not given
     - -0.164 (45 endpoints)
     - -0.032 (45 endpoints)
   * - fast hold after the stage
     - -0.023 (34 endpoints)
     - -0.115 (61 endpoints)
     - -0.067 (45 endpoints)
   * - pad buffers (early leaves)
     - release 1.0: 609
     - 0
     - 0
   * - tap delay cells and root delay cells
     - none
     - 73 and 1
     - 73 and 1
   * - hold buffers of the stage's repair
     - not given
     - 262
     - 174

The cts-r1 tree figures equal cts-r2's apart from scan_clk and the register domain,
since the hooks before the scan_clk step are the same and the run repeats exactly.

Open
----

- The 45 failing hold endpoints of cts-r2 are the bin flops (worst
  ``u_pilot_estimator/bin_q_q[0]``). Repair stopped with RSZ-0064. The worst path's
  terms at ff were not read before the time ran out, so it is not known whether
  the remaining miss is the shift-mode offset or the bin window of the east-edge
  budget. The flow's constraints take the bins' lag at the slow corner only, so
  the flow does not see the fast-corner bin setup at all.
- The clock report gives the bins at ff on cts-r2 a setup of -0.147 ns and a hold of
  -0.033 ns. Its constraints are read before the parasitics, so the lag that they
  add to the bins comes from arrivals without wires (10.539 ns of external delay
  against 7.9 + 2.330 ns), about 0.3 ns too large at ff. The setup figure of the
  bins is therefore pessimistic by about that much. Reading the parasitics first was
  tried with a written placement estimate and gave wrong arrivals (core skew 0.834
  ns at ss), so it was dropped and the order stands as an open fault of the report.
- The register domain's delay step overshoots: two clkdlybuf4s50_2 put it 0.336 ns
  after scan_clk's mean in cts-r2 (1.852 ns before it with none). A choice of cell by
  the missing delay was written but not run, and is not in the tree.
- scan_clk's mean against core_clk's after the feeds, and the bin flops' scan_clk
  offset, were not measured on cts-r2.
- No run was routed, so insertion and skew on extracted wires, the clock-pin slew
  at tt and sign-off's port and clock checks were not run. At ss the core's latest
  sink lies 0.172 ns after its mean, inside the budget's 0.32 ns, with 0.234 ns
  below the 3.5 ns cap.

Second full pass, routed and signed off
---------------------------------------

The tree went into the grade's second full pass (main line 649ddbe, from global
placement on, with the bin port buffers made clkdlybuf4s18_1 and dont_touch), which
ran ``make eco-gds`` on 8 threads and ``SIGNOFF_RECORD=1 make signoff``. At the tree
stage the flow read +0.936 ns of setup at ss and -0.010 ns of hold at ff (19
endpoints), against +0.645 and -0.071 ns (78) with the release 1.0 tree code in the
first pass. The bins' port paths of the tree database, timed on propagated clocks
with placement parasitics (``PORT_TREE=1 scripts/port_timing.sh``), had +0.038 ns
setup and +0.051 ns hold at ff in func mode. The change's second round padded 178
core_clk leaves and one smp_clk leaf.

Sign-off ended ``SIGNOFF FAIL galatia_sync_90``, worse than the first pass:

- ``gatesim``, ``equiv``, ``rtl``, ``structure``, ``crossings``, ``power`` and
  ``ir`` failed, as did the own scan shift and OCC netlist simulations, because the
  written netlist declares ``u_slot_sync_u_vector_gate_tap_0_feed_0`` and ``_1``
  both as a net and as an instance. The feed repeaters of ``flow/post_cts.tcl`` take
  their net's name.
- ``parasitics`` failed at every corner: 153 of 60,959 loaded nets, the tap nets
  (``core_bin_tap``, ``core_region_tap_0`` and the rest) and the nets below them,
  have no or partial parasitics. In the ss SPEF, one of the four loads of
  ``core_bin_tap`` has no resistor path and zero capacitance. These nets carry the
  tree builder's non-default rule. Whether the route left the pin open or the
  extraction missed it was not settled. With the wires missing, the own clock
  report read the mean core_clk arrival at ff as 1.008 ns, against 1.151 ns at the
  tree stage, so every clock figure of this database is suspect.
- ``slack``: bins -0.054 ns setup at ff (45 endpoints, func and capture) and
  -0.036 ns hold at ff in shift mode (45), -0.009 ns at tt (11). Func hold at ff,
  which failed in the first pass, passed.
- ``electrical``: 4 pins over the 0.75 ns slew at ss, worst
  ``u_pilot_estimator/_07956_/A0`` at 0.803 ns.

The main line went back to the first pass's stages, whose database signs off 27 of
30 checks, and the tree changes stay in the history (merge d7754e0). A third
attempt needs repeaters named apart from their nets, the tap nets without the
non-default rule (or its parasitics explained), and the scan_clk offset of the bin
flops measured, since shift hold at ff now limits the bins.
