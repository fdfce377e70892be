Release 1.1: error interrupt change, runs so far
================================================

Release 1.1 adds the datapath error interrupts to release 1.0 as a change on release
1.0's final database (``eco/error_irq``). This record names the runs made so far. The
change is not signed off yet: the sign-off of the configuration
``galatia_sync-error_irq`` on the final database of the change has not been run.

Release 1.0 rebuilt
-------------------

``make eco-gds power-sources sram-read`` with an empty build folder on commit
828f99c rebuilt every release 1.0 stage. ``md5sum`` gave::

   e26e30905f13a8c1bf63f45c9d48bdbb  eco/6_final.odb
   7513b01bcb11b8f9428941c538d28e81  base/6_final.odb

the sums of the clean build of release 1.0, so release 1.0's databases are unchanged
by the release 1.1 files.

Function checks of the patched copy
-----------------------------------

``signoff run signoff/galatia_sync_error_irq.toml --only lock,design,bench,coverage,mutants -j 4``
on the patched copy (``make irq-src``) ended::

   PASS  lock         1 of 1 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        17 of 17 items passed, 62 s
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed, 417 s

The mutant sample had 54 mutants. None of them lay in the new logic (``error_any``,
the error synchronizers, ``far_error_last`` and bits 2 and 3 of ``IRQ_ENABLE`` and
``IRQ_STATUS``), so the sample says nothing about the bench's strength there; no
targeted mutant run of the new logic has been made. The two survivors lie in release
1.0 logic (``reg_bridge`` start condition, ``pilot_sequence`` reset of
``continual``).

The bench run ``+test=error_irq`` raises fe_overrun, orphan_bins, fifo_overflow and
bin_gap, with and without the enable. marker_overflow and cpe_late are raised by the
patched ``+test=overflow`` run, which checks the ``STATUS`` and ``reg_irq`` latency
of each, the masked case and the handler. Its log of the 2026-12-22 run reads::

   marker_overflow: error edge from 3029863.595 to 3029887.837 ns, STATUS read set at +135.386 ns, reg_irq rose at +98.348 ns (2.66 reg_clk cycles) after the latest edge
   cpe_late: error edge from 3546012.500 to 3546769.919 ns, STATUS read set at +118.594 ns, reg_irq rose at +-362.900 ns (-9.80 reg_clk cycles) after the latest edge

The bench knows the cpe_late edge only to within 757 ns (from the marker sample's
acceptance to its leaving on ``fft_*``) and measures from the latest edge, so the
latency bounds are loose for that source: a listed weakness.

Mutants of the new logic
------------------------

``scripts/irq_mutants.py`` applies 17 hand-written mutants
(``tests/cases/error_irq_mutants.tsv``) to the patched RTL, one at a time, builds
the bench with Verilator and runs ``error_irq``, ``overflow``, ``registers`` and
``resets``. First run, on commit 03f7ef6's patch::

   irq_mutants: unmutated copy passes every run
   KILLED    smp_any_only_overrun ... KILLED    top_swapped   (16 mutants)
   SURVIVED  core_any_from_error: survived all runs
   IRQ MUTANTS FAIL: 1 of 17 mutants not killed

The survivor loads the summary flop from the error register's present value rather
than its next value, one far clock edge late. That stays inside the stated latency
bounds, but breaks the plan's rule that the summary follows the error bits at the
same edge (DR-20). The patch now adds an RTL assertion in ``smp_regs`` and
``core_regs`` that ``error_any`` equals the OR of the error bits after every edge;
run again on that mutant alone::

   KILLED    core_any_from_error: killed by error_irq: [9970000] %Error: core_regs.sv:75: Assertion failed in galatia_sync_tb.dut.u_core_regs: error_any differs from the OR of the error bits
   IRQ MUTANTS PASS: 1 of 1 mutants killed

The probe was seen to fail on its control input
(``tests/cases/error_irq_mutants_control.tsv``, a change to a comment)::

   SURVIVED  comment_only: survived all runs
   IRQ MUTANTS FAIL: 1 of 1 mutants not killed

The full list runs again as the own check ``irq_mutants`` of ``make signoff``. With
the assertion, ``signoff run signoff/galatia_sync_error_irq.toml --only
lock,design,bench`` passes (bench 17 of 17, 56 s).

Own checks on the patched RTL
-----------------------------

``scripts/reset_xcheck_sim.sh`` with ``DESIGN_JSON=build/error_irq/src/design.json``
and without it (release 1.0) each ended ``RESET XCHECK PASS``, 22,720 samples, 9,228
estimates. ``scripts/occ_pulse_sim.sh`` on the patched copy ended ``OCC PULSE PASS``,
512 captures.

The per-corner extraction now used by the clock report and the OCC netlist
simulation (``scripts/extract_corner.tcl``, typical corner added to the OCC netlist
run) has not been run yet.

The change on release 1.0's database
------------------------------------

``make irq-eco irq-gds`` (third try of the script) gave::

   eco: 80 nets to route again
   eco: detailed routing ended with 0 violations
   [INFO GRT-0012] Found 1 antenna violations.
   [INFO GRT-0015] Inserted 1 diodes.
   eco: detailed routing ended with 0 violations
   eco: 72 release 1.0 nets with unchanged pins were routed differently by the router
   SCAN CHECK PASS: 8 chains of 5631 flops, one clock each, as planned and within 10% in each domain
   eco: 39 cells added, none removed; 80 nets routed again

Chains: core 753, 752, 752, 754; smp 814, 815, 815; reg 176. The antenna diode
makes 40 added cells, and 80 nets are routed again, so the goals of the sign-off
configuration (39 cells, 77 nets) must be renewed from this derivation before the
sign-off run.

An earlier try (on the second version of the script) ran the sign-off groups logic,
timing, layout and decks: setup +0.008 ns and hold +0.058 ns, drc, lvs, routing,
antenna, placement and grid passed; the written netlist could not be read, since a
cell and a net had the same name, and the reg leaf's slew was 156.5 ps at tt. The
script now names nets apart from cells and takes each new reg flop's clock from its
neighbour's leaf.

Open
----

- The sign-off of ``galatia_sync-error_irq``, its own checks on the final database,
  the views, the GDS layer comparison, the release run and CI on the release commit.
