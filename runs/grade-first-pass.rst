First full pass of the 90 MHz grade
===================================

The first full pass took the retimed RTL, the grade's floorplan and the spare cell
groups from synthesis to the engineering change's GDS and through sign-off
(main line 3bc2935, ``BACKEND_CORES=8 ROUTE_CORES=8 make eco-gds``, then
``make signoff``; placement on the configuration's 4 threads). Its tree stage was
still the release 1.0 tree code. The flow ran from 08:55 to 09:58 and sign-off took
25 minutes.

.. list-table:: Stage figures (flow's own reports, both corners)
   :header-rows: 1

   * - Stage
     - Setup at ss (ns)
     - Hold at ff (ns)
     - Other
   * - placement, ideal clocks
     - +1.474 (``u_vector/y_q[37]``)
     - +0.076
     - smp_clk +4.148, scan_clk +1.808
   * - clock tree
     - +0.645
     - -0.071 (78 endpoints)
     - 
   * - global route
     - +0.538
     - -0.061 (43 endpoints)
     - overflow 0
   * - detailed route, base
     - 
     - 
     - 0 violations
   * - change, both rounds
     - 
     - 
     - 28 repeaters and 9 drivers in the first round, 198 nets routed again in the
       second, 0 violations

Sign-off
--------

``signoff run signoff/galatia_sync_90.toml`` ended ``SIGNOFF FAIL galatia_sync_90
(not signed off): 27 passed; failed: slack, electrical, record``. Every own check
passed: floorplan and scan targets, clock report, spare report, scan shift, OCC pulses
on the RTL and on the final netlist at ss, tt and ff, four-state reset and the
interrupt mutant probe (17 of 17).

.. list-table:: Sign-off misses of the first full pass
   :header-rows: 1

   * - Class
     - Worst
     - Where
   * - bin setup at ff (func and capture)
     - -0.036 ns, 38 endpoints
     - ``bin_q[5]`` to ``u_pilot_estimator/bin_q_q[5]``
   * - bin hold, func and capture at ss, tt and ff, shift at tt and ff
     - -0.065 ns at ff, 45 endpoints
     - ``bin_index[10]`` to ``u_pilot_estimator/bin_index_q[10]``
   * - slew at ss
     - 1.076 ns (0.75 allowed), 2 pins
     - ``u_slot_sync/u_vector/_3555_/Y``, an o21ai_0
   * - record
     - no row for ``galatia_sync_90``
     - ``runs/signoff.csv`` is written by the recording run

Setup at ss passed with +0.764 ns, on a bin path. The worst register-to-register
core_clk path at ss, read by ``flow/reg_slack.tcl`` on the final database with
sign-off's ss extraction, has +1.292 ns on the same endpoint as at placement.

Placement to sign-off
---------------------

Release 1.0 lost 1.55 ns between placement and sign-off. The grade loses 0.182 ns
on its worst register path:

.. list-table:: ``u_vector/toward`` to ``u_vector/y_q[37]``, ss (ns)
   :header-rows: 1

   * - Term
     - Placement
     - Sign-off
     - Change
   * - data path, clock pin to D (wires on the maximum rules, 5% late derate)
     - 9.005
     - 9.265
     - -0.260
   * - capture clock less launch clock, with common-path credit
     - 0 (ideal)
     - 2.616 - 2.667 + 0.120 = +0.069
     - +0.069
   * - flop setup
     - 0.298
     - 0.288
     - +0.010
   * - slack
     - +1.474
     - +1.292
     - -0.182

The floorplan removed the cause of release 1.0's loss: no core_clk connection runs
round a macro, so the change's first round put no repeater on a pilot rotation net.

The bins
--------

The bins fail at ff on both sides, which the plan's East-edge budget foresaw for a
tree whose mean core_clk arrival at ff is below 1.15 ns. Sign-off's ff path of
``bin_q[5]``::

   1.007   reference register's clock (late), mean 0.959 ns
  10.441   input external delay (7.9 + 3.5 - 0.959)
   0.098   pin to D (port net and buf_2)
  12.013   capture flop's clock (early 11.111 + 1.002 with derate)
  -0.334   uncertainty, -0.169 setup, slack -0.036

and of ``bin_index[10]``'s hold: 0.911 (reference, early) + 0.079 (pin to D)
against 1.055 (capture flop, late) + 0.050 - 0.050, slack -0.065. Setup and hold
at ff add up to about -0.10 ns with this tree, so no data path closes both. The
hold repair of the change could not place a buffer (RSZ-0064), since every
candidate broke setup.

Two causes, each with its fix in the second pass:

- The tree: release 1.0's tree code gave a mean core_clk arrival of 0.959 ns at ff
  and 2.640 ns at ss. The grade's tree (clock tree record) sets it to the budget's
  1.15 ns at ff, which adds about 0.17 ns to the sum of setup and hold at ff.
- The data path: a buf_2 beside the flop gives 0.08 to 0.10 ns from pin to D at
  ff, which leaves hold short and setup long. ``flow/post_global_place.tcl`` now
  makes each bin port buffer a clkdlybuf4s18_1 (0.129 ns rising, 0.132 ns falling
  at ff from the Liberty tables at 0.03 ns slew and 4 fF) and sets it and its two
  nets dont_touch. The flow's repairs time the bins at the fast corner with the
  lag taken at the slow corner, so they would see about 1.9 ns of false setup
  margin at ff and could undo the split.

The slew miss came from the change's first round, which made the xor2 behind the
o21ai_0 an xor2_4 and so loaded the o21ai_0's net. The second round's driver swap
covered sizes 1 and 2 only, and now takes size 0 too.

Clock trees (own clock report, sign-off extractions)
----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Domain
     - ss insertion / skew
     - tt insertion / skew
     - ff insertion / skew
     - mean at ff
   * - core_clk
     - 2.841 / 0.383
     - 1.563 / 0.201
     - 1.040 / 0.136
     - 0.959
   * - smp_clk
     - 3.241 / 0.364
     - 1.803 / 0.219
     - 1.189 / 0.143
     - 1.120

Spare cells: 56 groups, 616 cells, 4,624 um2, 0.92% of the final 505,138 um2 of
standard cells (``SPARE REPORT PASS``). The routed pictures with the units coloured
and with the spare groups marked are ``runs/grade-routed.png`` and
``runs/grade-routed-spares.png``.

Figures of the whole design: 55,325 cells synthesized, 4,651,766 um2 die, cell area
510,640 um2, 1.896 m of wire, 117.96 mW (sign-off ``figures`` line).

Not checked in this pass: the hand-off views and the sign-off record row.
