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

The bench run ``+test=error_irq`` reports fe_overrun, orphan_bins, fifo_overflow
and bin_gap raising their interrupts, with and without the enable; it does not raise
cpe_late or marker_overflow. The issue asks for all six sources, so the bench is
still short by two.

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
- Goals of the configuration to renew (40 cells added, 80 nets).
- cpe_late and marker_overflow in the bench run, and mutants in the new logic.
