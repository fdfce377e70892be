Release 2.0 repairs: four RTL faults and the neighbor clock
===========================================================

Four RTL faults were mended, each with a test that failed on the old RTL, the east-edge
ports were timed against one model of the neighbor's clock at each corner, and the
hand-off constraints were written for each corner. Every change went into one new
layout, built from synthesis.

RTL and tests
-------------

The faults and their mends are rows DR-29 to DR-32 of the design review. The bench
got a twelfth run, ``+test=repairs``, which prints a verdict for each case.
``scripts/taps_bench.py`` runs it with the top built at TAPS 4 and 6, since the bench
may not override the parameter.

.. list-table:: Run ``repairs`` on the old RTL (13a3dff) and on the mended RTL
   :header-rows: 1

   * - Case
     - Old RTL
     - Mended RTL
   * - IRQ_STATUS.acquired after reg resets of 20, 120 and 220 ns, one declaration
     - FAIL: read 0x1, ``reg_irq`` rose
     - pass
   * - loop update pending at a core reset
     - FAIL: marker sample (10, -36) against (-10, 37), ``PHASE_TRIM`` 0x8001
     - pass
   * - interpolator around aborted symbols, TAPS 2
     - FAIL: aborts at bins 300, 900, 1500 and 1538 (bins 885 to 896 of the aborted
       symbol and 1 to 15 of the next wrong at an abort at 900)
     - pass
   * - the same at TAPS 4 and 6 (``taps_bench``), with the first grid point of each
       half after a missing bin
     - FAIL at both; at TAPS 6 bin 4 left as (-15038, -13144) for (-10814, 4357)
     - pass
   * - ``fft_valid`` and ``fft_start`` at smp resets at random phases of core_clk,
       event-driven
     - FAIL: 17 of 17 changes off a core_clk edge, up to 11.061 ns after it
     - pass

The interpolator's new burst-skip logic first left a surviving mutant (27); a case
with a whole symbol followed at once by a cut one kills it. The bridge address mutant
106 survives every run: the bridge loads its address a cycle before its request rises
and holds it until the answer, so no pin shows the inverted load. On the mended RTL
(dfc454d), ``signoff run --only lock,design,bench,coverage,mutants`` passed: bench 18
of 18, figures 4,124 cycles and 29 cycles, mutants within their bars with survivors
106 and 109 (``rtl/pilot_sequence.sv:91``, as before). CI (``.ci/run``) passed in a
fresh clone of dfc454d with an empty HOME (765 s).

Neighbor clock and hand-off constraints
---------------------------------------

``constraints/ports.sdc`` takes the neighbor at 3.5, 1.91 and 1.27 ns at ss, tt and ff
(plan, section East-edge budget) and adds its lag behind the block's mean to the bins'
``-max`` and, negated, to the estimates' and time samples' ``-min``. Sign-off names
each output's hold ``output_hold/MODE/CORNER``. ``make views`` writes each mode's
constraints once for each corner, in a session with that corner alone, and reads each
file back on the hand-off netlist and SPEF. On the pilot run's build the 18 figures
came within 0.001 ns of sign-off's (``READBACK CHECK PASS``); the check failed, as it
must, with a tolerance of 0.0001 ns and with one sign-off figure changed by hand.

Two own scripts read the constraints before the parasitics, so the lag came from an
unloaded mean: the clock report showed the estimates' hold 0.25 ns short where
sign-off passed it. They now load the parasitics first.

Layout runs
-----------

Each run was a fresh clone with an empty build folder and ``make signoff`` on 8 threads
(``BACKEND_CORES=8 ROUTE_CORES=8``).

- Pilot p1 (e2ddfd0, the old RTL with the neighbor model and smp_clk repeaters every
  600 um): sign-off passed every check but ``record`` (the constraints had changed):
  estimates' output hold +0.625, +0.238 and +0.106 ns at ss, tt and ff. The own clock
  report failed on smp_clk's insertion, 3.856 ns at ss. Read on p1's routed database
  with its ss extraction, the feeds to the ring's channel regions had 570 to 1,210 ohm
  a stage and twice their length in wire, down to met1, where clear stages had 150 to
  250 ohm: an SRAM leaves met4 clear only along its edges (its LEF obstructs met4 from
  7.1 to 676 um of its 683 um width). The shorter stages had only added buffers.
- Trial f0 (the mended RTL): the tree stage alone, to judge the feed routes. With legs
  deep over an SRAM moved 15 um beyond it and the 900 um spacing back, the smp_clk
  tree stage's latest tap came to 3.475 ns (flow's derates), against 3.607 in p1.
- Run f1 (6535362, every change): ``SIGNOFF FAIL``, 27 passed, failed ``slack``: shift
  hold at ff -0.013 ns on 33 bin endpoints (``bin_i[12]`` worst). scan_clk's mean at
  ff had come 0.046 ns earlier (1.538 against 1.584 ns in p1) once the smp feeds ran
  clear. Every own check passed, the clock report with smp_clk at 3.224 ns at ss.
- Closure change (dbb5190, e99d6e6): ``flow/eco.tcl`` swaps the 45 bin port buffers
  from clkdlybuf4s25_1 to clkdlybuf4s50_1, same footprint, 0.155 ns more at ff and
  0.33 ns more at ss, and routes their nets again. The first try stopped on the
  buffers' dont_touch (ODB-0368); the swap now lifts it for itself. ``make signoff``
  then ran again in f1's clone at e99d6e6 and redid the change stage onwards.

Sign-off (f1 at e99d6e6)
------------------------

``signoff run signoff/galatia_sync_90.toml --record`` ended ``SIGNOFF PASS
galatia_sync_90: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults,
record`` and wrote the grade's rows of ``runs/signoff.csv``. ``signoff run
signoff/galatia_sync_90.toml --release`` then ran once on that build and ended
``SIGNOFF PASS galatia_sync_90: 29 passed; not applicable: lock, frozen, rebuilt,
levels, faults`` (lock is not applicable in a clone). Every own check passed:
floorplan, clock report, spare report, scan shift, OCC pulses on the RTL and on the
netlist at ss, tt and ff, four-state reset, ``taps_bench`` and the interrupt mutant
probe. ``make views`` ended ``VIEWS CHECK PASS`` and ``READBACK CHECK PASS: 18 figures
within 0.01 ns of sign-off``.

.. list-table:: The grade against the fourth attempt (a4, 7ab2c4a) (ns unless named)
   :header-rows: 1

   * - Figure
     - a4
     - f1 at e99d6e6
   * - setup, func ss / tt / ff
     - +1.004 / +0.328 / +0.042
     - +0.696 / +1.713 / +2.137
   * - hold, func ss / tt / ff
     - +0.374 / +0.158 / +0.078
     - +0.411 / +0.222 / +0.113
   * - hold, shift ss / tt / ff
     - +0.225 / +0.069 / +0.018
     - +0.456 / +0.226 / +0.122
   * - estimates' output hold at ff
     - +0.193 (from the mean)
     - +0.112 (from the neighbor, 0.119 ns later)
   * - core_clk insertion / skew at ss (own report)
     - 3.430 / 0.353
     - 3.312 / 0.270
   * - smp_clk insertion / skew at ss (own report)
     - 3.522 / 0.661 (misses 3.5)
     - 3.224 / 0.495
   * - mean core_clk arrival ss / tt / ff
     - 3.262 / 1.778 / 1.179
     - 3.187 / 1.735 / 1.151
   * - worst slew at ss
     - 0.689
     - 0.720 (an SRAM address pin), none over 0.75
   * - cells placed, cell area
     - 63,941, 517,347 um2
     - 64,765, 522,876 um2
   * - spare cells
     - 56 groups, 616 cells, 0.90%
     - 56 groups, 616 cells, 0.89%
   * - scan flops
     - 5,864
     - 5,878 in 8 chains of 176 to 815
   * - IR drop, power at tt, wire
     - 0.157%, 120.25 mW, 1,948,103 um
     - 0.157%, 120.12 mW, 1,970,943 um

What was not run: no chip top has read the hand-off views, and the comparisons of the
mended interpolator against the old one ran in harnesses that are not in the
repository. The tests of the four faults cover the cases of the design review rows,
not every abort position or idle count (``runs/`` and the testbench list them).
