Engineering change in two rounds, repeaters along the route
===========================================================

The sixth full pass ended with 113 pins over the 0.75 ns slew limit at ss, 8 nets
with signal wire on met5, -0.088 ns of setup and a core_clk skew of 0.519 ns in
the own clock report. This record gives the causes found on that pass's
databases, the change to the engineering change (ECO) stage, and its runs on the
sixth pass's routed database (base variant, unchanged).

Causes
------

Slew. In one OpenROAD session on sign-off's final database of the sixth pass,
with sign-off's ss extraction and ``constraints/func.sdc``, the worst pin
``u_pilot_estimator/u_store0/u_sram/din0[20]`` sits on
``u_pilot_estimator/u_store0/net13626``::

   Net u_pilot_estimator/u_store0/net13626
    Wire capacitance: 0.237-0.237
    Total capacitance: 0.290-0.293
    Number of loads: 50
    Driver pins
     u_pilot_estimator/u_store0/eco_repeater_1413823/X output (sky130_fd_sc_hd__buf_8) (1463, 2063)
     ...
     u_pilot_estimator/u_store0/u_sram/din0[20] input (sky130_sram_2kbyte_1rw1r_32x512_8) 0.007 (1584, 2490)

     50    0.293    0.673    0.425    6.353 ^ u_pilot_estimator/u_store0/eco_repeater_1413823/X (sky130_fd_sc_hd__buf_8)
                    1.381    0.427    6.779 ^ u_pilot_estimator/u_store0/u_sram/din0[20] (sky130_sram_2kbyte_1rw1r_32x512_8)

The upper pilot store stands rotated by 180 degrees in the north-east corner
(x 1,132.52 to 1,815.62, y 2,074.36 to 2,490.90), flush with the core's east
edge, so its write port (``din0``, ``wmask0``, ``addr0[1:0]`` on the macro's
bottom edge) faces the 47 um channel between the macro and the core's north
edge. Its write data leave their drivers below the macro; the only way to the
pins runs west to the macro's west side, 430 um north and back east along the
channel: about 1.1 to 1.2 mm of wire (0.237 pF here) where the straight
distance is 0.5 mm. The ECO had placed its repeater halfway along the straight
line, which fell on the macro, and its fallback then put it beside the driver,
so the buf_8 drove the whole route.

Met5. The ECO's detailed route took met5 as its top layer, because with met4 the
router's guide processing had stopped on an assertion on the fifth pass. The
router patches guides from a net's guides up to the layer of each pin's access
point (``fillGuidesUpToZ`` in the detailed router's guide processor), and
``sky130_fd_sc_hd__probec_p_8``, which the fifth pass's setup repair had used
before the platform's excluded cells were set dont_use, has its output pin on
met4 and met5 only. On the sixth pass's ``eco_placed.odb``, which holds no probe
cell, ``detailed_route`` with met1 to met4 passed guide processing (pin access
6 min 11 s on 8 threads, then 422,937 guides read and post-processed; the run was
stopped in track assignment). The met5 setting is gone; the ECO routes on met1 to
met4.

Setup. The ECO sized for setup against the extraction taken before its own
changes, on which its new repeaters' nets had no wires and looked fast; the route
then gave them wires (+0.082 ns before, -0.088 ns at sign-off).

Change
------

The ECO now runs in two rounds, each in a session of its own with its own stamp
(``flow/eco.mk``):

1. ``flow/eco_slew.tcl`` (variant eco_slew, metal fill off) extracts the base
   variant's routed database at the kit's corner rules, finds the nets over the
   0.70 ns target, plans each one's route round the SRAM halos (an L clear of
   every halo, or an L to a halo corner, along that side to the next corner and
   an L on, corners inside the core), places repeaters along it from the
   driver's end, upsizes weak drivers, legalizes the new and resized cells,
   routes the changed nets on met1 to met4 and repairs antennas, and writes
   ``eco_slew.odb``.
2. ``flow/eco.tcl`` (variant eco) extracts that result, balances the clock trees,
   sizes for setup with a 0.10 ns margin and repairs hold on it, routes the
   changed nets, repairs antennas, places fillers and finishes as before.

Runs
----

All three ran ``make eco-gds sram-read`` on 12 threads, on the sixth pass's base
variant.

.. list-table::
   :header-rows: 1

   * - Run
     - First round
     - Second round
     - Outcome
   * - 1 (d9df4da)
     - 169 pins over the 0.70 ns target on 41 nets; 58 repeaters, 27 drivers
       upsized, 129 nets routed again (two DRT-1231 reroutes, as on the sixth
       pass), antennas 17 nets to 0 in one round; 15 pins over the target
       after the round
     - upper pilot store's clock at 4.622 ns; 750 leaf pads, sinks 3.018 to
       4.653 ns
     - stopped in the second round's route. The repeaters were inserted from
       the loads' end, and ``insert_buffer -net`` keeps the named net on the
       loads' side, so each chain ran from the driver to the repeater farthest
       from it and back. Fix: insert from the driver's end (checked on the base
       database: driver, repeater at y 1,415, repeater at y 2,007, loads).
   * - 2 (the fix)
     - the same 58 repeaters in order; antennas 7, 2, 1 and 1 nets in three
       rounds; **4 pins over the target** after the round
     - upper pilot store's clock at 3.848 ns, three clkbuf_16 on its 2.4 mm
       route; 750 pads, sinks 3.024 to 3.879 ns; setup sizing +0.105 ns on the
       extraction (26 cells sized up, 2 pin swaps), 2 hold buffers
     - stopped in the second round's route: insertion over 3.5 ns. Fix: a
       clock net takes one repeater in the middle of its route.
   * - 3 (09969ad)
     - 169 pins over the target on 41 nets; 56 repeaters (one on the clock
       net ``sram_clock_0``, whose route the plan put at 2,371 um), 27 drivers
       upsized, 127 nets routed again (the same two DRT-1231 reroutes),
       antennas 6, 1 and 0 nets; **2 pins over the target** after the round;
       no wire on met5; 31 min 49 s
     - upper pilot store's clock at 3.429 ns; 609 leaf pads, sinks 3.020 to
       3.459 ns; setup -0.180 ns before sizing, +0.048 ns after (9 cells
       sized up, one pin swap; 8 endpoints under the 0.10 ns margin); no hold
       miss; 779 nets routed again (one DRT-1231 reroute,
       ``u_pilot_estimator/head_seq[0]``), antennas 2 and 0 nets; 27 min 32 s
     - the run signed off below

Run 4 (4b744aa) then repeated the second round alone, from run 3's first-round
result, in a copy of the build folder, while the seventh pass's sign-off below
ran: the second round now strengthens the driver of every net still over the
0.70 ns target (three nets in ``u_rotate``: ``net12873`` at 0.779 ns, ``net12914``
at 0.724 ns and ``net10634`` at 0.702 ns on its extraction, their buf_6, clkbuf_8
and buf_6 drivers now buf_16), and repairs hold with a 0.08 ns margin (3
endpoints, 3 buffers, +0.086 ns after). The clock balance and setup sizing came
out as in run 3 (609 pads; +0.048 ns after sizing); 791 nets were routed again
(one DRT-1231 reroute), antennas 2 and 0 nets; 27 min 34 s. ``make sram-read``:
upper pilot store +4.704 ns, lower +4.692 ns, ring banks +9.921 to +10.246 ns
(estimates).

Seventh pass: sign-off of run 3
-------------------------------

``SIGNOFF_RECORD=1 make signoff`` at commit dd41459 (run 3's flow, with
``signoff/pending`` emptied so that every miss counts as failed) found every stage
current and ran the own checks and the sign-off command (12 jobs) on run 3's
database::

   FAIL  electrical   25 of 28 items passed, 512 s
           fail slew/func/ss_100C_1v60: 2 pins over; worst u_pilot_estimator/u_rotate/_26042_/A 0.7887 ns (at most 0.75), u_pilot_estimator/u_rotate/_26066_/A2 0.7886 ns (at most 0.75)
   FAIL  slack        65 of 66 items passed, 516 s
           fail hold/shift/ff_n40C_1v95: -0.003143 ns (at least 0), u_reg_port/core_req$_DFF_P_/Q to u_core_bridge/u_req_sync/stage1$_DFF_PN1_/D; 1 of 11536 endpoints miss, by 0.003143 ns in all
   PASS  routing      6 of 6 items passed, 1246 s
   SIGNOFF FAIL galatia_sync (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed: DRC, LVS, antenna, rtl, equiv, crossings, clocks
(port skew 0.223 ns, clock-pin slew 123.8 ps), IR (0.157%), power, gatesim,
coverage, mutants and goals. The own checks all passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixth pass
     - Seventh pass
   * - Setup, worst (ns)
     - -0.088 (func and capture, ss)
     - **+0.071** (func and capture, ss)
   * - Hold, worst (ns)
     - +0.065
     - **-0.003** (shift, ff; +0.035 at tt)
   * - Pins over 0.75 ns at ss
     - 113, worst 1.381 ns
     - **2**, 0.789 ns, both on ``u_rotate/net12873``
   * - Signal wire on met5 (um)
     - 1,467 on 8 nets
     - **0**
   * - core_clk insertion / skew at ss (own clock report, ns)
     - 3.216 / 0.519
     - 3.325 / **0.376**
   * - smp_clk insertion / skew at ss (ns)
     - 3.355 / 0.564
     - 3.355 / 0.563
   * - Power on the workload (mW)
     - 114.89
     - 115.76
   * - Wire length (um)
     - 1,932,200
     - 1,940,960
   * - Cell area (um2)
     - 495,174
     - 497,391

``u_rotate/net12873`` runs from ``wire12874`` (buf_6) below the lower pilot store
to two loads in the channel between the stores, round the store's west side; it
was under the target before the change and over it after the first round's
route, beside the repeaters that the round placed at that side. The hold miss is
a shift-mode path into a leaf that the second round padded: the repair saw at
least 0.03 ns of slack with the pads unrouted.

Eighth pass: sign-off of run 4
------------------------------

The build folder's ``build`` link was then pointed at the copy that holds run 4,
whose stamps matched commit 4b744aa (no stage ran again), and
``SIGNOFF_RECORD=1 make signoff`` ran at that commit with ``signoff/pending``
empty::

   PASS  electrical   28 of 28 items passed, 507 s
   PASS  slack        66 of 66 items passed, 510 s
   PASS  routing      6 of 6 items passed, 1112 s
   PASS  drc          3 of 3 items passed, 2221 s
   SIGNOFF PASS galatia_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks (``scripts/signoff_all.sh``, same database): check_floorplan,
clock_report, scan_shift (8 chains, 5,623 flops, 7,417 bits), occ_pulse (512
captures), occ_netlist (ss and ff, 64 captures each, 28 controller cells
annotated) and reset_xcheck (22,720 samples) all passed. ``make views`` on the
same database passed its pin check (242 signal pins and both supplies agree in
the LEF, two netlists, three timing models, three SPEF and the GDS labels).

.. list-table::
   :header-rows: 1

   * - Figure
     - Seventh pass (run 3)
     - Eighth pass (run 4)
   * - Setup, worst (ns)
     - +0.071
     - +0.008 (func and capture, ss, ``u_rotate``)
   * - Hold, worst (ns)
     - -0.003 (shift, ff)
     - +0.058 (shift, ff)
   * - Pins over 0.75 ns at ss
     - 2
     - 0 (worst 0.682 ns, a ring SRAM address pin)
   * - Signal wire on met5 (um)
     - 0
     - 0
   * - core_clk insertion / skew at ss (own clock report, ns)
     - 3.325 / 0.376
     - 3.344 / 0.395
   * - Port skew / clock-pin slew at tt
     - 0.223 ns / 123.8 ps
     - 0.226 ns / 123.8 ps
   * - IR drop, power on the workload
     - 0.157%, 115.76 mW
     - 0.157%, 115.75 mW
   * - Wire length (um), cell area (um2)
     - 1,940,960, 497,391
     - 1,941,230, 497,465

Setup fell by 0.064 ns from run 3: the three strengthened drivers in ``u_rotate``
load their own drivers more, and the route moved again. The margin of 0.008 ns
is thin; the second round's setup margin (0.10 ns over its extraction) did not
hold through the route.

The release run, ``signoff run signoff/galatia_sync.toml -D results=... -D
final=... -j 12 --release --out build/signoff/release`` at commit 9af5c36 on the same
databases, ended::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS galatia_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults

``.ci/run`` passed on commit 63c9e34 in a fresh clone with an empty HOME (2 passed,
0 failed; the test step 1,354 s, beside the release run).

Not run and weaknesses
----------------------

- Both passes reused the sixth pass's base variant. No ``make signoff`` from an
  empty build folder has run on this flow; the base stages' inputs have not
  changed since the sixth pass, which ran from an empty folder.
- Run 4 ran in a copy of the build folder, at the same thread count.
- Commit 63c9e34 changed the comments of ``flow/eco.tcl`` and
  ``flow/eco_slew.tcl`` only; their stamps now differ, so the next ``make`` runs
  both rounds again.
- The first round's 2,371 um route for the upper pilot store's clock feed is the
  plan's estimate; the feed still runs from a tree tap below the lower store.
  Clock-tree work on that feed (a tap in the north-east) was not tried.
- The second round pads 609 core_clk leaves, timed before their nets are routed.
- The slow-net search is written in both rounds, once for repeaters and once
  for driver sizing.
