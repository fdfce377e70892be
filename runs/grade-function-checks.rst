Function checks of the 90 MHz grade
===================================

The main line carries release 1.1's function with core_clk at 11.111 ns. These runs
judge that function without a layout: sign-off's function checks on the RTL and the
locked bench of commit 78ac40d, and the project's own RTL simulations and mutant
probe as committed in 4a30de7 and ea19457 on top of it. The RTL and the bench are
those of 78ac40d in every run.

Sign-off's function checks
--------------------------

The command of CI, with 3 jobs instead of 8, took 8 min 17 s::

   signoff run signoff/galatia_sync_90.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/function

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 118 s
   PASS  coverage     3 of 3 items passed, 122 s
   PASS  mutants      2 of 2 items passed, 496 s
   figures: bench_symbol_cycles=4124 bench_estimate_latency_cycles=29
   SIGNOFF PARTIAL galatia_sync_90 (not signed off): 5 passed; not run: gatesim, size, equiv, ...

PARTIAL is the verdict of a run that leaves out the layout checks. The bench applied
core_clk at 11.11 ns in its runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - Measured
   * - Bench runs
     - every run passes
     - 11 of 11
   * - Lines reached
     - 90%
     - 99.06% (1,270 of 1,282)
   * - Branches reached
     - 90%
     - 98.65% (586 of 594)
   * - Mutants over all modules
     - 85%
     - 30 of 30 caught, 2 more proved equivalent, 1 set aside
   * - Mutants in control logic
     - 70%
     - 18 of 20 caught, 1 more proved equivalent
   * - Symbol throughput
     - at most 4,200 cycles
     - 4,124
   * - Estimate latency
     - 29 cycles
     - 29

The two survivors are those of release 1.0, drawn from the same text::

   note: survivor 107 (control): rtl/reg_bridge.sv:60: u_core_bridge.start inverted as the condition of 'end else if (start) begin', in the logic of u_core_bridge.bus_addr
   note: survivor 108 (control): rtl/pilot_sequence.sv:74: u_pilot_estimator.u_partner_sequence.continual is never reset

Survivor 107 loads ``bus_addr`` in every cycle except the start of an access. The
register port holds the address from a cycle before the request until the
acknowledge has fallen, so no sequence at the ports can show the difference. Every
reader of the flop in survivor 108 is gated by state that the reset clears. Neither
can be caught by a bench at the block's ports (record Mutants).

In the ``error_irq`` run the bench's worst ``reg_irq`` rise came 109.467 ns (smp) and
99.845 ns (core) after the latest error edge, within the four reg_clk cycles that the
bench checks.

Mutant probe of the error interrupt logic
-----------------------------------------

``scripts/irq_mutants.py`` now takes ``design.json`` and ``rtl/`` by default, checks
that each mutant's text occurs exactly once in a file of the design before it builds
anything, and runs the bench at the period of the first clock of the design
description. Before, it read a patched copy under ``build/error_irq/src`` and ran the
bench at a typed 12.121 ns. The run took 15 min 32 s::

   IRQ_MUTANT_JOBS=2 python3 scripts/irq_mutants.py tests/cases/error_irq_mutants.tsv build/irq_mutants

   irq_mutants: runs +test=error_irq +test=overflow +test=registers +test=resets at +period_ns=11.111, 2 jobs
   irq_mutants: unmutated design passes every run
   KILLED    smp_any_only_overrun: killed by error_irq: [56333000] %Error: smp_regs.sv:103: Assertion failed in galatia_sync_tb.dut.u_smp_regs: error_any differs from the OR of the error bits
   ...
   KILLED    top_swapped: killed by error_irq: [4489.248 ns] CHECK FAIL: fe_overrun before smp_clk stops: STATUS bit 4 not set in the read at the edge 113.541 ns after the latest error edge (bound three reg_
   IRQ MUTANTS PASS: 17 of 17 mutants killed

The six mutants of the error summaries are killed by the RTL's own assertion in
``smp_regs`` and ``core_regs``, which fires before any check of the bench. On the
release 1.1 copy, before the assertion was added, the same bench killed five of them
and not ``core_any_from_error`` (record Release 1.1: error interrupt change, section
Mutants of the new logic). The sign-off command reads the RTL without its
assertions.

The probe failed as it must on its two bad inputs. The control list (a comment
changed) took 178 s and ended ``SURVIVED comment_only`` and ``IRQ MUTANTS FAIL: 1 of 1
mutants not killed``. The list ``tests/cases/error_irq_mutants_absent.tsv``, whose
text is release 1.0's identity, ended at once::

   IRQ MUTANTS FAIL: mutant id_release_1_0_text: the text to replace occurs 0 times in rtl/reg_port.sv

OCC pulses on the RTL
---------------------

``tests/occ_clocks.svh`` gave ``CORE_PERIOD = 11.111``, and every time in the OCC
benches derives from it or from the other typed periods. No figure of the old period
(6.06, 12.121, 12121, 12.1, 24.24, 36.36, 40.24, 0.364) is left in ``tests/``,
``scripts/``, ``flow/write_sdf.tcl`` or ``scripts/extract_corner.tcl``. Run on commit
78ac40d, the bench passed, but its clocks ran slow: each half period was rounded to
the 1 ps step, so core_clk ran at 11.112 ns and reg_clk at 37.038 ns. A probe print
in a copy of that bench read ``core pulses 11.112 ns apart``, inside the 5 ps
tolerance.

The clock generators now schedule each edge at its own time. With the exact period,
the reg_clk phases of the sweep, which lay on the edges of the 16 phase bins, fell on
either side of them by the 1 ps step, and the first run failed::

   occ_pulse: phase bins of 16 hit at the scan_en fall: core 16, smp 16, reg 14
   FAIL at 391720.000 ns: the sweep missed a phase bin

The reg_clk phases now sit in the middle of their bins. The bench also reports the
spacing of the capture pulses.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bench of 78ac40d
     - Bench of ea19457
   * - core_clk capture pulses apart
     - 11.112 ns
     - 11.111 ns
   * - Phase bins hit at the scan_en fall and rise
     - 16 of 16 each
     - 16 of 16 each
   * - Verdict
     - PASS, 512 captures
     - PASS, 512 captures, 2 s

``scripts/occ_pulse_sim.sh`` on ea19457::

   occ_pulse: capture pulses 11.111 to 11.111 ns apart on core_clk (period 11.111 ns), 25.000 to 25.000 ns on smp_clk (25.000 ns)
   OCC PULSE PASS: 512 captures, two pulses each at the functional period

A copy of the bench whose core_clk generator ran at 12.121 ns, with the checks at
11.111 ns, failed every capture (``core: pulses 12.121 ns apart``, ``OCC PULSE FAIL:
513 errors in 512 captures``), so the checks use the new period.

``scripts/bench_periods.py`` holds the periods typed in a bench to those of the design
description. The OCC scripts and the four-state script run it first. Given a copy of
``design.json`` with core_clk at 12.121 ns, ``occ_pulse_sim.sh`` and
``reset_xcheck_sim.sh`` both ended ``FAIL: the bench's clock periods are not the design
description's``.

OCC pulses on the final netlist
-------------------------------

The grade has no final layout yet, so ``scripts/occ_netlist_sim.sh`` has not run on
its netlist. On the grade's final folder it ends ``OCC NETLIST FAIL: missing
build/flow/results/sky130hd/galatia_sync/eco/6_final.odb``. As a rehearsal of the
script and bench at 11.111 ns, it ran on release 1.1's final database from the
clean-clone build of 77d8b6e, whose OCCs and clock trees were built for 12.121 ns.
It passed at all three corners in 219 s:

.. list-table::
   :header-rows: 1

   * - Corner
     - core root / sink delay, simulated and timer
     - core root high / low phase
     - Captures
   * - ss, max rules
     - 0.587 / 3.129 ns, 0.588 / 3.130 ns
     - 5.840 / 5.270 ns
     - 64 pass, 75 s
   * - tt, nom rules
     - 0.301 / 1.730 ns, 0.301 / 1.731 ns
     - 5.717 / 5.393 ns
     - 64 pass, 73 s
   * - ff, min rules
     - 0.197 / 1.139 ns, 0.197 / 1.138 ns
     - 5.631 / 5.479 ns
     - 64 pass, 70 s

At ss the core root's high phase is 52.6% of the period, within the bench's bound of
45% to 55%. The bound is a fraction of the period, so a faster clock leaves the tree
less room in nanoseconds: 0.27 ns above this figure at 11.111 ns.

Four-state reset
----------------

``scripts/reset_xcheck_sim.sh`` on ``design.json`` passed in 40 s::

   RESET XCHECK PASS: no unknown control output after reset, 22722 samples, 9228 estimates

Its clocks now also toggle at their own edge times, and the bench enables all four
interrupt sources (``IRQ_ENABLE`` 0xf) after the power-up, so that ``reg_irq`` depends
on the new bits. A copy of ``reg_port.sv`` without the reset of ``IRQ_STATUS`` failed
(``FAIL at 592.592 ns: register port output unknown``, ``RESET XCHECK FAIL: 15847
errors``).

Reference model and the register change
---------------------------------------

The bench compares register reads with the model's files only in its case runs,
and only for release 1.0 fields: ``CFO_ANGLE``, ``PEAK_METRIC``, ``SYNC_STATUS``,
``CORE_STATUS``, ``CPE``, ``SMP_ERROR``, ``CORE_ERROR``, ``OFFSET_WORD`` and
``PHASE_TRIM`` against ``params.txt`` and ``windows.txt``, and ``IRQ_STATUS`` under the
mask 0x1 (acquired). ``ID``, ``STATUS[5:4]``, ``IRQ_ENABLE[3:2]``, ``IRQ_STATUS[3:2]``
and ``reg_irq`` are checked against the bench's own constants and the errors that it
provokes (``ID_VALUE`` 0x47530101, the ``error_irq``, ``overflow``, ``registers`` and
``resets`` runs). The model has no register map and no interrupt. No case file holds
a field of the change. The model and its tests are therefore unchanged, and the
register change is covered by the bench and the mutant probe, not by the model.

Not run
-------

- The OCC simulation of the grade's final netlist, which does not exist yet.
- Sign-off's gate-level, equivalence and layout checks, which need the grade's
  synthesis and layout.
