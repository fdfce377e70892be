Clock trees of the first full pass
==================================

The trees were built on the placed database of the first full synthesis, one
tree for each functional domain below its clock controller's mux
(``u_occ_core``, ``u_occ_smp``, ``u_reg_clk_mux``). Figures come from
``scripts/clock_report.sh`` with parasitics estimated from placement, rising
arrivals without derates, measured from the clock port to every register and SRAM
clock pin behind the mux. The runs below used the placement of 05:59 (pilot SRAMs
R0 and MX) in ``build/backend_r1`` and ``build/backend_xa`` to ``_xc``.

Stock tree
----------

With the flow's stock settings the tree builder balanced every sink of a clock,
the controller's own flops on the root net included, against the branches behind
the unit clock gates::

   [INFO CTS-0033] Balancing latency for clock core_clk
   [INFO CTS-0036]  inserted 58 delay buffers
           8.62 network latency u_occ_core/u_scan_en_sync/q$_DFF_PN0_/CLK
          10.87 network latency u_sample_ring/u_bank0/u_sram/clk0

The controller's flops came 8.6 ns after the edge and the ring SRAMs 10.9 ns.
The wrappers' smallest cells sat at the root and drove long wires, because the
placer had pulled the controller 620 um from its pin (the mux 1,200 um for
smp_clk)::

   1.419    2.110 ^ u_occ_core/u_gate/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_1)
   1.087    3.197 ^ u_occ_core/u_mux/u_cell/X (sky130_fd_sc_hd__mux2_2)

Setup then failed by 3.2 ns at the ``bin_*`` input flops, because the mean
arrival that the port delays count from was pulled late by the padded sinks.

Changes
-------

Each change was measured at the slow corner (ss, 100 C, 1.60 V).

.. list-table::
   :header-rows: 1

   * - Step
     - core_clk insertion / skew (ns)
     - smp_clk insertion / skew (ns)
   * - no latency padding, SRAMs hung on the nearest leaf net
     - 5.629 / 2.141
     - 5.229 / 1.389
   * - controllers beside their pins, gate and mux upsized and held, no tree on the root nets
     - 5.231 / 2.141
     - 4.826 / 1.389
   * - clusters of up to 30 sinks within 100 um
     - 4.583 / 1.918
     - 4.550 / 1.337
   * - unit clock gates moved up the tree to the ancestor nearest the ungated mean
     - 3.493 / 0.717
     - 4.021 / 0.790
   * - trim buffers ahead of the gates, SRAM buffer copies beside the pins
     - 3.648 / 0.936
     - 4.241 / 0.963
   * - registers moved off branch nets onto leaves
     - 3.648 / 0.583
     - 4.241 / 0.737

The unit gates (``u_interp_gate``, ``u_rotate_gate``, ``u_vector_gate``) are clocked
by the tree builder like registers, so their registers came a gate and a subtree
(1.0 to 1.6 ns) after the ungated ones. ``flow/post_cts.tcl`` moves each gate's
clock pin to the latest ancestor net that leaves its registers early on the
ungated mean, and adds ``clkbuf_2`` cells ahead of the gate until they are within
0.15 ns of it. The tree builder also hangs a few registers on nets that drive
buffers, up to 0.7 ns early. These are moved to the nearest leaf below.

The SRAM clock pins are taken off the domain nets before the tree is built,
because the builder gives macros a shallow tree of their own. Each pin then gets a
copy of its nearest upright leaf buffer. A copy placed beside the pin loaded the
branch above it with up to 1.1 mm of wire and made it 0.3 ns later. The copy now
sits beside the leaf it copies and carries the wire alone (smp_clk SRAM clocks
3.55 to 3.73 ns, against 3.57 to 3.85 before).

The last configuration on this placement, at each corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk insertion / skew (ns)
     - smp_clk insertion / skew (ns)
   * - slow
     - 3.648 / 0.583
     - 4.241 / 0.737
   * - typical
     - 2.066 / 0.373
     - 2.429 / 0.457
   * - fast
     - 1.411 / 0.275
     - 1.666 / 0.340

What is still missed
--------------------

At the slow corner core_clk misses its insertion target by 0.15 ns and its skew
by 0.08 ns, and smp_clk its insertion target by 0.74 ns. The root alone takes
1.4 ns there: the mux2_8 drives 0.9 ns into the wire to the tree's root buffer
and the two gates, and the root buffer 0.75 ns. The smp_clk tree spans the whole
die width, from the ring column to the FIFO's write half, and its west branches
come 0.65 ns after its east ones. The typical and fast corners meet every target.
Tried and dropped: ``-balance_levels`` (no change), trim buffers beside the net's
driver rather than the gate (a clkbuf_2 then drove the long wire, +1.0 ns).

Trees on the placement of 4be33a2
---------------------------------

The placement of commit 4be33a2 (the RTL of this pass) was rebuilt in
``build/flow`` and the tree stage run on it in experiment folders, 4 or 8
threads each, with ``flow/cts.mk`` and ``flow/post_cts.tcl`` as they stood at
each step. Figures are from ``scripts/clock_report.sh`` on ``4_1_cts.odb`` with
placement parasitics, at the slow corner unless named.

The sign-off run of the first full pass had shown three more faults of the
trees: the register domain's registers came 1.5 ns before scan_clk's mean in
shift mode (port skew and output hold of ``reg_rdata``), the SRAM clock pins
hung on 0.6 to 1.1 mm wires saw up to 265 ps of slew at the typical corner
(limit 150), and some leaves saw more than 150 ps too.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - core_clk insertion / skew (ns)
     - smp_clk insertion / skew (ns)
   * - first
     - as committed, SRAM copies as clkbuf_16; the register-domain step measured
       its arrivals with the selects' input delays mixed in and added 8 delay
       buffers (7 ns); rerun
     - 3.524 / 0.633
     - 4.035 / 0.514
   * - v1
     - each tree's first buffer moved beside its mux; register domain measured
       with test_mode and scan_en held high: one clkdlybuf4s50_2
     - 3.577 / 0.733
     - 3.451 / 0.516
   * - v2
     - v1 with clusters of 40 sinks within 150 um
     - 3.382 / 0.395
     - 3.535 / 0.385
   * - x1
     - v2's clusters of 40 within 100 um, with clkbuf_8 repeaters beside SRAM pins
       200 um or more from their leaf, late SRAM clocks fed one level up, leaves
       split where their sinks see more than 0.21 ns
     - 3.830 / 0.835
     - 4.091 / 0.977
   * - x2
     - x1 with clusters of 30 within 150 um
     - 3.897 / 1.067
     - 4.092 / 0.900
   * - x3
     - x1 with clusters of 40 within 150 um; split copies beside their leaf and
       moved SRAM buffers beside the leaf's parent, so that neither adds wire to
       the net above
     - 3.496 / 0.657
     - 3.643 / 0.487

v2 met both core_clk targets and came within 35 ps of smp_clk's insertion, but
left the slews that sign-off had failed: its leaves of 40 sinks saw up to
0.29 ns at the slow corner (about 0.19 ns at the typical one), and the SRAM pins
0.18 to 0.19 ns at the typical corner even behind a clkbuf_16. In x1 and x2 the
split copies sat among their sinks and the moved SRAM buffers beside their old
leaves, so their input wires hung on the nets above and slowed whole branches:
every register came 0.3 to 0.5 ns later. x3 keeps those wires short. Its core_clk
skew comes from the upper pilot store's write clock, which one level up came
0.41 ns before the mean, against 0.44 ns after it at its leaf; the final
configuration adds clkbuf_2 pad buffers ahead of a moved SRAM buffer until its pin
is within 0.15 ns of the mean.
