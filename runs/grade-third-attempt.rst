Third attempt at the grade
==========================

The third attempt took the second pass's region-tap tree again, with the faults that
its sign-off had shown removed at their causes (clock tree record). Each run was a
fresh clone with an empty build folder and ``SIGNOFF_RECORD=1 make signoff``:

- run a3 at bd5cfcb, ``BACKEND_CORES=8 ROUTE_CORES=8``, from 14:15 to 16:25;
- run a3b at f05eea2, ``BACKEND_CORES=7 ROUTE_CORES=7``, beside a3, which adds the
  driver swap of flops, muxes and latches to the change's second round.

Causes found and fixed
----------------------

- Name clash. The tap cells of ``flow/pre_cts.tcl`` and the feed repeaters of
  ``flow/post_cts.tcl`` gave their output nets their own names. The second pass's
  final database had 159 names that a net and a cell share (found by the new
  ``check_name_clashes``, which fails on that database and passes on the first
  pass's). A Verilog netlist declares both in one scope, so every netlist check
  failed, and the extraction's nodes such as ``core_bin_tap:67`` were read as pins
  of the cell (STA-1652 in the change's own log), which is why sign-off found 153
  nets with partial parasitics. Sign-off's SPEF itself connects every pin of those
  nets. Nets now take a ``_clock`` suffix, and the tree stage and the change stop on
  any shared name.
- Skew pads on the bins. The change's second round padded the bins' leaves twice
  (0.12 ns at ff), which put the bin flops 0.18 ns after the shift-mode reference
  at ff. The port groups' leaves are no longer padded.
- scan_clk means. A delay cell at the scan_clk pin of the earlier OCC mux brings the
  core and smp means under scan_clk together (a3: 4.238 against 4.008 ns at the slow
  corner on placement parasitics, 4.238 against 4.215 after one cell).

Tree stage and routing (a3, flow's own reports)
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at ss (ns)
     - Hold at ff (ns)
     - Other
   * - clock tree
     - +0.938
     - +0.022, no failing endpoint
     - core_clk mean 1.151 ns at ff, 3.044 at ss; 68 tap delay cells, 1 root delay
       cell, 0 leaf pads
   * - global route
     - +0.738
     - +0.036
     - overflow 0
   * - detailed route
     -
     -
     - 0 violations
   * - change, second round
     -
     -
     - 1 driver strengthened; 0 core and 155 smp leaf pads; 170 nets routed again,
       0 violations; no shared name

At the tree stage the bins' port paths, timed with ``PORT_TREE=1`` on propagated
clocks and placement parasitics, had +0.039 ns setup and +0.051 ns hold at ff in
func mode.

Sign-off
--------

Both runs ended ``SIGNOFF FAIL galatia_sync_90 (not signed off): 26 passed; failed:
slack, record; open: electrical``; lock, frozen, rebuilt, levels and faults were not
applicable in a clone. Every own check passed in both. The netlist, parasitics,
equivalence, gate-level simulation, crossings, power and IR checks, which the name
clash had broken in the second pass, all passed. The record check failed only on a
pending row that no longer failed, and the other stale pending rows failed the slack
check in the same way (func setup and hold, capture hold).

.. list-table:: Misses (ns)
   :header-rows: 1

   * - Item
     - a3
     - a3b
   * - hold, shift, ff (bins)
     - -0.013, 34 endpoints
     - -0.017, 43 endpoints
   * - slew at ss
     - 4 pins, 0.786 (``store0_captured[23]`` behind an sdfxtp_1)
     - 3 pins, 0.977 (``u_rotate/_21135_/A``: the driver swap made ``_21135_`` an
       xor2_4, whose input loads the net of ``_21128_``)

.. list-table:: a3, worst slack per mode and corner (ns)
   :header-rows: 1

   * - Mode
     - ss setup / hold
     - tt setup / hold
     - ff setup / hold
   * - func
     - +0.906 / +0.306
     - +0.269 / +0.123
     - +0.003 / +0.055
   * - capture
     - +0.906 / +0.306
     - +0.269 / +0.123
     - +0.003 / +0.055
   * - shift
     - +6.654 / +0.129
     - +8.624 / +0.017
     - +9.475 / -0.013

Every worst setup and hold path of func and capture is a bin. Other figures of a3:
mean core_clk arrival 3.040 / 1.655 / 1.100 ns at ss / tt / ff (sign-off's clock
check), clock-pin slew 100.7 ps at tt, 0.16% IR drop, 120.1 mW at tt on the
workload, 1,946,811 um of wire, 63,828 placed cells, 516,264 um2 of cells.

Own clock report of a3 (each corner on its own extraction, no derates): core_clk
3.215 / 0.375 ns insertion / skew at ss, 1.729 / 0.170 at tt, 1.156 / 0.119 at ff;
smp_clk 3.468 / 0.658 at ss, 1.937 / 0.378 at tt, 1.280 / 0.243 at ff.

The bins at ff
--------------

The routed mean core_clk arrival at ff came to 1.100 ns, 0.051 ns below the tree
stage's estimate, and left the bins +0.003 ns of setup (``bin_index[3]``: reference
1.155 ns late, input delay 10.300, pin to D 0.166, capture 1.023 ns early). Func
hold had +0.055 ns, but shift hold missed by 0.013 ns on ``bin_q[4]``: the
reference register under scan_clk came at 1.410 ns (early) and the bin flop at
1.565 ns (late), against 1.045 and 1.132 ns in func. scan_clk reaches the core mux
0.6 ns after its pin at ff, against 0.23 ns for core_clk, and the input delay counts
from a reference register, so the path common to both sides gets no credit for its
derate: about 0.05 ns of the 0.068 ns between shift and func hold comes from the
longer feed, the rest from the reference register.

The fourth attempt moves the window: the core root takes a further delay step
(mean target 1.21 ns at ff, for about 0.06 ns more setup) and the bin port buffers
become clkdlybuf4s25_1 (0.035 ns more rising delay at ff, 0.030 ns more falling).
The driver swap repeats until no new slow net appears.
