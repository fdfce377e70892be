Engineering change on the kit's corner extraction
=================================================

The fourth full pass ended with -0.104 ns of setup at ss and 83 pins over the
0.75 ns slew limit at ss, although its engineering change had judged the design
on the flow's own extraction and left 51 slew misses and no setup miss. This
record gives the cause of that difference and the change to the stage.

Cause: the flow's extraction is nominal
---------------------------------------

ORFS extracts the final database with the platform's rules
(``rcx_patterns.rules``), which are nominal, and the engineering change read that
SPEF for both corners. Sign-off extracts each corner with the kit's OpenRCX rules
for it, the maximum rules at ss. On the fourth pass's final database (eco
variant), in one OpenROAD session each, the slow corner's cells and SRAM view,
the functional constraints read after the parasitics:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Slew at ANTENNA_1172/DIODE (ns)
     - Slew at u_rotate/_26603_/B (ns)
     - Slew at u_rotate/_26103_/A1 (ns)
     - Setup WNS (ns)
   * - the flow's 6_final.spef (platform rules)
     - 0.816
     - 0.684
     - 0.672
     - +0.26
   * - sign-off's ss extraction
     - 0.908
     - 0.775
     - 0.762
     - -0.10
   * - the kit's maximum rules, extracted by the flow (``flow/corner_parasitics.tcl``)
     - 0.888
     - 0.775
     - 0.760
     - -0.10 (TNS -0.15)

The kit's maximum rules reproduce sign-off's setup and all but 0.02 ns of its
slew; the kit's rules hold no via resistance, which is the likely rest. Hold at
ff with the kit's minimum rules read +0.10 ns in a session with both corners.

Read before the parasitics, the constraints gave -0.29 ns on the bins' input
paths instead: the bins' lag behind the neighbor's clock is taken from the mean
clock arrival when the constraints are read, and without wires that mean is
early. The engineering change keeps the constraints that the route stage wrote,
whose port delays count from a register at the mean arrival
(``-reference_pin``). Read again on top of them, the flow's constraints stopped
OpenROAD with ORD-2018 in the arrival search.

What the slew misses were
-------------------------

Of the distinct pins over the limit in sign-off's func report at ss, 52 lie on one
clock net, ``sram_clock_0``: the clkbuf_16 ``sram_clock_buffer_0`` near the root,
at (1528.6, 1224.0) um, drives 1.3 mm of wire to two clkbuf_2 pads ahead of the
upper pilot store's clock repeater at (1797.7, 2497.0) um, and the net carries 50
antenna diodes. The engineering change passed it by, since it left clock nets to
the tree. Thirteen more lie on ``u_pilot_estimator/u_rotate/net12781`` (a clkbuf_8
long-wire buffer with one load and 12 diodes), and the rest on five nets of the
pilot rotation at 0.76 to 0.775 ns, driven by buf_4 to buf_8, which the nominal
extraction put under the limit.

Change
------

The eco variant's recipe now extracts the copied routed database with the kit's
maximum rules for the slow corner and its minimum rules for the fast one
(``flow/extract_corners.tcl``, in an OpenROAD session of its own), and
``flow/eco.tcl`` reads those SPEFs and:

- takes every net with a pin over 0.70 ns (0.05 ns inside the limit, for the
  missing via resistance and the nets routed again), clock nets included;
- gives a net whose loads lie over 150 um from its driver a repeater halfway (a
  clkbuf_16 on a clock net); the net's antenna diodes go with its loads;
- gives its driver the next stronger buffer or a size-4 gate;
- repairs setup by sizing and pin swaps with a 0.05 ns margin, since a resized
  cell keeps its nets' extracted wires.

The eco variant's final SPEF is extracted with the kit's maximum rules too, so
the clock report and the SRAM read slack are read at ss on the slow corner's
wires (and the clock report's tt and ff figures on the same wires).

Trials on the fourth pass's routed database
-------------------------------------------

Each trial ran the eco variant's fill step on a copy of the fourth pass's base
``5_route.odb`` in a folder of its own, on 3 or 4 threads beside the fifth pass.

.. list-table::
   :header-rows: 1

   * - Trial
     - What it did
     - Outcome
   * - extraction in the change's own session
     - 126 slew limits broken at the slow corner before the change (84 on the
       nominal extraction); 41 nets over the 0.70 ns target; 31 repeaters, 28
       drivers upsized, 228 antenna diodes removed from the repeated nets; the
       setup repair then found no endpoint under its margin; 129 nets to route
       again
     - the detailed router stopped on reading the design:
       ``[ERROR DRT-1010] Unsupported non-orthogonal wire ... layer met1 on net
       net10300``, and about 40 more nets that the change had not touched. The
       extraction had altered the wires in the session, so it now runs in a
       session of its own.
   * - extraction in a session of its own, diodes removed
     - the same repairs; 129 nets to route again
     - no DRT-1010; the detailed route went from 891 violations to 0 in six
       iterations. The antenna repair after it found 7 nets and stopped with
       signal 11 in ``grt::RepairAntennas::setDiodeLoc`` (``dbInst::getBBox``), a
       removed diode still known to the incremental router. The diodes now stay
       on the repeated nets.
   * - diodes kept
     - 499 nets to route again
     - stopped by hand during pin access, once the second trial had shown the
       cause of DRT-1010; its route was not run.

Fifth pass
----------

The change then ran on the fifth pass's routed database (``make eco-gds``,
12 threads). Its first three runs stopped in the detailed router's guide
processing, after pin access, on an assertion::

   stl_vector.h:1130: ... std::map<int, boost::icl::interval_set<int> > ... Assertion '__n < this->size()' failed.
   Signal 6 received
    7# drt::io::GuideProcessor::genGuides(drt::frNet*, std::vector<drt::frRect> ...)

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Outcome
   * - 1
     - loads measured from their cells' origins
     - stopped by hand after the SRAM input nets were found measured from the
       macro's origin, up to 420 um from their pins (u_store0 nets driven by
       buf_16 within 61 to 150 um of the origin, 0.72 to 0.78 ns at the pins);
       loads are now measured by their pin shapes
   * - 2
     - pins measured by their shapes, diodes kept on the repeated nets
     - the assertion; 39 repeaters, 172 clock pads, 372 nets to route
   * - 3
     - repeaters halfway along an L route clear of the macros; the repeated
       nets' 366 diodes removed before the incremental router starts
     - the assertion; 118 nets to route

The database saved ahead of the route (``eco_placed.odb``) reproduced the
assertion in a session of its own, with and without the 632 diodes of the nets
to be routed, so the diodes were not its cause. The base variant's
``5_route.odb`` passed the same guide processing. With met5 as the router's top
layer (``set_routing_layers -signal met1-met5``), the guide processing of
``eco_placed.odb`` passed, which points to a guide that the router patches past
its top layer (its interval table holds the layers up to the top routing layer
only). The net was not found. The change now routes with met5 as the top layer
and restores met4 after; the global routes stay on met1 to met4.

A fourth run with met5 as the router's top layer found 41 slow nets, removed
366 diodes, placed 39 repeaters, upsized 27 drivers, repaired one setup
endpoint under its margin and routed 118 nets again; its guide processing
passed, and its detailed route met DRT-1231 on ``u_derotator/side_trim[0]``
(``RESET_B``), which the stage routes again. The run's end was not recorded:
the machine and its build folder were replaced while it ran, so the fifth
pass's figures are lost and the sixth pass, from an empty build folder, stands
in its place (runs/sixth-full-pass.rst). Its setup figure is not a measurement
in any case: the repair times repeaters and upsized drivers whose new nets have
no wires until routed, so sign-off's extraction of the routed change decides.
