Retiming of the pilot estimator for the 90 MHz grade
====================================================

The grade's first placement ran release 1.1's RTL with the 11.111 ns constraints
on the release 1.0 floorplan. It had +0.664 ns of core_clk setup slack at ss with
ideal clocks, and every one of the worst endpoints lay in the pilot estimator:
the common-phase vector (``u_vector`` ``y_q`` and ``x_q`` bits 36 to 41), the
rotation (``u_rotate`` ``x_q[1]``), the common-phase step products
(``step_product[21:24]``), the completed-symbol count, the in-flight counts and
both pilot sequences. Release 1.0 lost 1.55 ns between placement and sign-off, so
the placed slack had to rise by about a nanosecond.

Each change below moves logic between stages of the estimator's pipeline and
leaves the pipeline depth alone. Estimates still leave exactly 29 cycles after
their bins, and the bench's figures are unchanged (``bench_symbol_cycles=4124``,
``bench_estimate_latency_cycles=29``).

.. list-table:: RTL changes, in commit order
   :header-rows: 1

   * - Change
     - Path that called for it
     - Check of the change
   * - ``pilot_sequence`` forms the held, advanced and restart pilots from
       registers, and the late restart and advance signals only choose among them
     - ``u_own_sequence/position``, ``u_partner_sequence/continual``
     - yosys ``equiv_induct`` against the previous module; bench 17 of 17
   * - The common-phase sum is folded into the right half plane a cycle ahead of
       the vector start, and the angle's top bit is flipped back
       (``cordic_vector`` parameter ``FOLD``)
     - ``u_vector/y_q``, ``x_q`` (the 40-bit negation on the load path)
     - synthesized slack of ``u_vector/y_q`` 1.46 to 3.46 ns; bench 17 of 17
   * - ``cordic_rotate`` with two steps per stage adds both steps in one
       carry-save sum and finds each stage's second direction a stage early
     - ``u_rotate/x_q``
     - random and extreme inputs against the previous module (4,000,000 at W=16
       and W=12); bench 17 of 17
   * - The read issue, the in-flight counts and the common-phase engine take
       their late controls last, and each step's multiplier operands are
       registered a cycle ahead
     - ``inflight_scattered``, ``inflight_continual``, ``step_product``,
       ``status_completed``
     - bench 17 of 17
   * - Each bin is decoded a stage after its port flop, with the index compares
       registered beside it. The interpolator's tag line is one stage shorter
       and its abort delay one cycle shorter, so the latency stays at 29
     - ``live_start``, ``bin_next``, ``live_complete``, ``live_abort``
     - bench 17 of 17, latency 29
   * - ``pilot_queue`` keeps one-hot pointers
     - the pop decisions and write enables behind the queue heads
     - 2,000,000 random cycles against the previous module at depths 2, 4
       and 8, with a seeded fault caught; bench 17 of 17
   * - ``cordic_vector`` looks up each step's angle in the shift cycle
     - the angle and z adds of ``u_vector``
     - 200,000 random vectors against the previous module; bench 17 of 17
   * - ``live_start`` is registered from the bin ahead
     - the start that loads most of the estimator
     - a temporary assertion of equality with ``bin_start && queue_ready`` in
       every cycle of the 11 bench runs; bench 17 of 17
   * - ``cordic_rotate`` registers both directions of a stage a stage early,
       in an x copy and an inverted y copy
     - ``u_rotate`` operand masks, one sign flop driving all of them
     - 4,000,000 random and extreme inputs against the previous module;
       bench 17 of 17

The comparisons against the previous modules ran in temporary harnesses that were
not kept in the repository, so they cannot be repeated from it. The bench, which
is the grade's reference, ran after every change. Coverage and mutants ran once,
on the final RTL, and not after each change.

Result
------

Placement of the grade's first full pass (main line 3bc2935, the grade's
floorplan, 4 threads), ``build/flow/place_timing.rpt`` of ``flow/timing.tcl``::

   timing: slow setup core_clk worst slack    1.474 ns
   timing: slow setup smp_clk  worst slack    4.148 ns
   timing: slow setup scan_clk worst slack    1.808 ns
   timing: fast hold  core_clk worst slack    0.076 ns

.. list-table:: Placed setup slack at ss, ideal clocks
   :header-rows: 1

   * - Run
     - RTL
     - Floorplan
     - core_clk (ns)
     - Worst endpoint
   * - trial
     - release 1.1
     - release 1.0
     - +0.664
     - ``u_pilot_estimator/u_vector/y_q``
   * - first full pass
     - retimed
     - grade
     - +1.474
     - ``u_pilot_estimator/u_vector/y_q[37]``

The gain mixes the RTL changes with the new floorplan. On the RTL of its own
branch, the floorplan alone took the pilot rotation from +0.739 to +1.064 ns
(commit 5133dde, grade floorplan record). The worst path is still the common-phase vector, from its direction flop
``u_vector/toward`` into ``y_q[37]``.

Function checks on the final RTL (``signoff run signoff/galatia_sync_90.toml
--only lock,design,bench,coverage,mutants -j 4``): lock, design, bench 17 of 17,
coverage 99.11% of lines and 98.71% of branches, mutants 30 of 30 and 18 of 20,
all PASS. The two surviving control mutants are:

- 106, ``rtl/reg_bridge.sv:60``, known from release 1.0 (mutants record).
- 109, ``rtl/pilot_sequence.sv:91``, ``u_partner_sequence.continual`` never reset.
  It is new with the retimed ``pilot_sequence``, which loads ``continual`` in every
  cycle, in the hold branch too. Without its reset the flop is unknown for the
  first cycle after reset only, and no bin can reach the sequence in that cycle,
  so no test at the ports can tell the mutant apart. It stands as a listed
  survivor.
