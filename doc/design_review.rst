Design review
=============

The plan was reviewed against the requirements before the RTL was written, and again
later against the plan and the requirements alone. Each row gives the failing case, its
severity, the fix and the test or run that covers it. Bench runs are named as in the
testbench (``+test=NAME``). The status of each test is in the README's results table and
in runs/.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - A residual offset of 48.8 Hz turns the phase by 8.1 degrees per symbol. Adding
       each measured common phase once as a phase step gives 8.1, 0, 8.1, 0 degrees
       and never settles.
     - serious
     - The phase change between consecutive symbols corrects the offset word with a
       gain of 0.247, and the trim takes out the built-up phase, both two symbols
       later.
     - model check ``test_dr1``; bench ``loop``
   * - DR-2
     - Symbol 52 and the next symbol 0 share a pilot offset a beacon apart, and the
       first symbol after reset or acquisition meets an old or undefined store.
     - serious
     - A partner flag, cleared in those cases. Without a partner the symbol's own
       spacing-8 grid is used with a 2-tap filter, and no loop update is sent.
     - model check ``test_dr2``; bench ``loop``
   * - DR-3
     - Unwritten ring and store words feed the accumulator and the trim, which then
       hold unknowns or random values for ever.
     - serious
     - The product is held at zero until 2,048 samples have been written. The partner
       flag guards the store.
     - four-state simulation; every bench run from random SRAM contents; gate
       simulation from random and all-ones memory (sign-off gatesim)
   * - DR-4
     - In natural bin order the bins just below DC arrive about 4,090 cycles after
       those just above it, so a filter across DC misses the 29-cycle bound.
     - serious
     - DC is a band edge. Each half is interpolated on its own with one-sided windows.
     - model check ``test_dr4``; bench ``dc``
   * - DR-5
     - With separate resets the FIFO pointers disagree after a reset of one side, and
       a 10 ns core reset can be missed by slower readers.
     - serious
     - Each FIFO half clears its own pointers synchronously while either domain is in
       reset and transfers nothing meanwhile. "In reset" flags are stretched to two
       periods of the slowest reader.
     - bench ``resets``
   * - DR-6
     - A register access to a stopped or reset domain never completes, and the port
       then cannot even read the reset flags.
     - serious
     - An access to a domain in reset completes at once with an error, and one not
       answered in 64 cycles completes the same way.
     - bench ``registers``
   * - DR-7
     - An OCC gate whose test enable follows scan_en is open through shift and puts a
       0.16 ns runt on the tree when scan_en falls in a high phase.
     - serious
     - The OCC gate's test enable is tied low. Its enable is !test_mode or the
       two-pulse window.
     - OCC pulse simulation; bench ``occ``
   * - DR-8
     - Stitching by location links a synchronizer's first stage to another first
       stage, which the crossing check rejects in capture mode.
     - serious
     - Synchronizer and reset_sync flops are left off the chains, and capture-mode
       crossing entries list scan_en under gated_by.
     - sign-off crossings in capture mode on the stitched layout; the scan script's
       stage check
   * - DR-9
     - A register-port clock mux that followed scan_en could cut a reg_clk high phase
       in capture.
     - minor
     - The mux selects scan_clk on test_mode alone.
     - OCC pulse simulation with reg_clk running; bench ``occ``
   * - DR-10
     - Clock groups at the OCC muxes also remove the bound on the scan_en paths into
       the OCC synchronizers.
     - minor
     - No clock groups. Case analysis on each OCC mux select in capture, and bounded
       scan_en paths, each with its reason.
     - sign-off timing, check constrained, in capture mode
   * - DR-11
     - In a soft-blocked channel the pilot SRAM's read-capture flops sit up to 530 um
       from its dout pins, beyond the pin's 0.0276 pF limit.
     - minor
     - The pilot SRAMs face their data edges across an open channel that holds the
       capture flops, and the ring channels keep open rows along their data edges.
     - sign-off electrical check on every dout net; half-cycle read slack at ss in the
       run record, marked as an estimate
   * - DR-12
     - A bench that paced one symbol's bins over 4,200 cycles would measure its own
       pace, not the design's.
     - minor
     - The workload sends 4,096 bins back to back.
     - bench ``workload`` (figure) and ``markers`` (idle cycles between symbols)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-13
     - A loop that reads the common phase of each symbol as an absolute value corrects
       a constant phase of 0.6 rad twice, since its correction acts two symbols late,
       and then oscillates with p(n+2) = p(n+1) - p(n). It also reads its own steps as
       frequency error.
     - serious
     - The loop measures the phase change from the partner after turning the partner's
       pilots to the current trim. A constant phase gives no update, and the loop
       never sees its own trim steps.
     - model check ``test_review_case_1``; bench ``loop``
   * - DR-14
     - An estimate that leaves before 29 cycles passes a check of the longest delay
       alone, but the equalizer then multiplies bin k by the estimate of another bin.
     - serious
     - Every estimate leaves exactly 29 cycles after its bin, for every TAPS value,
       band edge and partner state.
     - model check ``test_review_case_2``; bench ``workload``, ``dc`` and ``loop`` check
       the shortest and the longest delay of every estimate
   * - DR-15
     - A new acquisition during an open FFT window leaves the marker queue one symbol
       behind, so even and odd pilot grids are exchanged until a core reset.
     - serious
     - A new fft_start cancels the open window. A marker is queued only when its
       window's 4,096th sample has left.
     - bench ``markers``
   * - DR-16
     - A trim step between two symbols puts the partner's pilots and the current
       pilots on different phase references, so the spacing-4 grid alternates.
     - serious
     - Each marker carries the symbol's trim, and the partner's pilots are turned by
       the trim difference before the time filter and the phase measurement.
     - model check ``test_review_case_4``; bench ``loop``
   * - DR-17
     - An asynchronous clear of one FIFO half changes pointer and valid flops that
       feed the other, running domain inside its setup window.
     - serious
     - No FIFO flop that feeds the other domain is cleared asynchronously. Each half
       clears itself synchronously behind the other domain's flag.
     - bench ``resets``; sign-off crossings
   * - DR-18
     - After a time-out, a late acknowledge from the far domain completes the next
       access with the old access's data.
     - serious
     - The bridge keeps the timed-out request until its handshake ends or the far
       domain resets, and meanwhile answers accesses to that domain with an error.
     - bench ``registers``
   * - DR-19
     - A reg reset while the far clock is stopped clears the near end of a bridge
       but not the far end, which still holds the old request. The next access
       raises a request that the far end takes as the old one, and it returns the
       abandoned read's data with no error.
     - serious
     - The near end's request and handshake state survive the reg reset, so a new
       request rises only after the far end has seen the old one fall.
     - bench ``registers`` (stopped far clock across a reg reset, both bridges)

Release 1.1 review
------------------

The plan of release 1.1, the datapath error interrupts made as a change on release
1.0's final database, was reviewed against the requirements before the change was
written. Sign-off runs named here are those of the release 1.1 configuration,
``galatia_sync-error_irq``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-20
     - A new flop joined to the nearest clock leaf can sit behind a unit clock gate,
       which is shut for about 33,800 of each symbol's 38,016 core_clk cycles. The core
       summary then keeps its 1 after a W1C write clears ``CORE_ERROR`` between
       symbols. A flop on the raw clock ahead of an OCC gets no scan_clk in shift.
     - serious
     - Each summary flop takes the clock net of the error register beside it, and the
       change script stops unless that net is driven through buffers alone from the
       domain's OCC clock mux.
     - bench ``error_irq`` (``CORE_ERROR`` cleared between symbols, ``STATUS[5]`` and
       ``reg_irq`` low within one reg_clk cycle of ``reg_ack``), on the RTL and in
       sign-off's gate simulation of the final netlist; the RTL assertion in
       ``smp_regs`` and ``core_regs`` that ``error_any`` equals the OR of the error
       bits after every edge, in every RTL bench run; the change script's clock
       check; own check ``scan_shift`` through the lengthened chains; own check
       ``irq_mutants`` (mutant ``core_any_from_error``)
   * - DR-21
     - A full resynthesis of the changed modules maps the register port afresh, with
       new gate names and structure, so a comparison with the final database marks
       the whole port as changed, and the patch would move or replace locked cells
       and restitch the reg chain.
     - serious
     - The change is written as explicit netlist edits on nets found by query; no
       release 1.0 cell is removed. The resynthesized patched RTL serves only as the
       reference of the equivalence and RTL checks.
     - sign-off ``frozen`` (placement and clock tree kept), ``equiv`` against the
       patched RTL's synthesis and ``rtl`` against the patched RTL, and the goals on
       the size of the change; all pass on the final netlist (Release 1.1 run
       record, section Pin order of the ID decode)
   * - DR-22
     - With one summary interrupt, ``CORE_ERROR.bin_gap`` set and core_clk then
       stopped, the W1C write to ``CORE_ERROR`` times out and the interrupt stays high
       for as long as the clock is off. With core_clk stopped and samples still
       arriving, the full FIFO sets fifo_overflow every 100 ns, so the interrupt comes
       straight back after each clear.
     - serious
     - One sticky W1C ``IRQ_STATUS`` bit and one enable for each far domain, set on a
       rise of that domain's synchronized summary, with the live summaries read-only
       in ``STATUS[5:4]``.
     - bench ``error_irq``: both cases, in which the ``IRQ_STATUS`` bit clears,
       ``reg_irq`` falls and the other domain's interrupt still works
   * - DR-23
     - The reg domain accepts its first request at the third reg_clk edge after the
       pin rises, and synchronizers on the reg reset deliver the far value only at
       the fourth, so a read of the summary in the first access after a reg reset
       returns 0 while a far error is set.
     - minor
     - The two new synchronizers stay out of the reg reset, as the flag and answer
       synchronizers do.
     - bench ``error_irq``: a reg reset alone with ``SMP_ERROR`` and ``CORE_ERROR``
       set, and reads of ``STATUS`` and ``IRQ_STATUS`` in the first cycle after the
       release
   * - DR-24
     - With the 25.0 ns smp crossing bound, the first stage can see the summary just
       after a reg_clk edge, so ``reg_irq`` rises up to 136 ns (3.7 reg_clk cycles)
       after the far edge, against a stated three cycles.
     - minor
     - The specification states the ``STATUS`` bit within three reg_clk cycles and
       ``IRQ_STATUS`` and ``reg_irq`` within four (section Register port, Error
       interrupts).
     - bench ``error_irq`` (fe_overrun, fifo_overflow, bin_gap and orphan_bins) and
       bench ``overflow`` (marker_overflow and cpe_late): both bounds for each of the
       six error sources. The bench knows the cpe_late edge only to within the
       757 ns between the marker sample's acceptance and its leaving on ``fft_*``,
       and measures from the latest edge, so both bounds are loose for cpe_late

Release 2.0 review
------------------

The plan of release 2.0, the 90 MHz grade (core_clk at 11.111 ns with release 1.1's
function, built afresh from synthesis), was reviewed against the requirements, the
whole plan and the released block's specification and records. Sign-off runs named
here are those of the grade's configuration, ``galatia_sync_90``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-25
     - The bins' maximum input delay carries the lag of the neighbor's 3.5 ns latency
       behind the block's mean core_clk arrival, 0.429, 1.828 and 2.391 ns at ss, tt
       and ff in release 1.0. At 11.111 ns the bins keep 11.111 - 7.9 - 0.334 - 2.391
       = 0.486 ns at ff before flop setup, and release 1.0's worst bin path needed
       0.988 ns there, so the same path misses by about 0.5 ns at tt and ff and by
       0.67 ns at ss. With a minimum input delay of 0 ns, ff setup and hold slack of a
       bin bit add up to at most 0.436 ns less the flop's setup and hold, so a later
       port-flop clock or a delay cell only trades one for the other. A shorter core
       tree raises the lag at every corner.
     - serious
     - The plan takes the bin, estimate and time-sample paths apart term by term at
       ss, tt and ff, states the ff window of a bin bit and how it is shared, and
       sets the core tree's mean arrival, the bin flops' clock arrival and the bin
       data path as requirements (plan, section East-edge budget).
     - port slack of ``bin_*``, ``est_*`` and ``fft_*`` at ss, tt and ff (setup, and
       hold in func and shift) in the trial layout and in every later run record;
       sign-off ``slack`` of ``galatia_sync_90`` in the func, shift and capture modes;
       passed in the fourth attempt (run record Fourth attempt at the grade: bins +0.042 ns
       setup, +0.078 ns func hold and +0.018 ns shift hold at ff)
   * - DR-26
     - The capture-mode bound on ``scan_en`` was kept at one scan_clk period, 40 ns,
       because it lay inside the OCC's window of 16 + 2 x 12.121 = 40.24 ns. At
       11.111 ns that window is 38.222 ns, so the written reason no longer holds.
     - minor
     - Every bound and exception whose value or written reason uses the core_clk
       period is derived again from 11.111 ns: the crossings into and out of core_clk
       and the reset pins at 11.111 ns, the ``scan_en`` bound to core_clk at 38.2 ns
       inside 38.222 ns. The ``scan_en`` bound to smp_clk stays at 40 ns inside
       66 ns. The latencies that rest on these bounds are checked again (plan,
       section Budgets, and interface, section Error interrupts).
     - sign-off ``exceptions``, ``constrained`` and ``sdc`` of ``galatia_sync_90`` in
       every mode; OCC pulse simulation at 11.111 ns on the RTL, and on the final
       netlist at ss, tt and ff; bench ``error_irq`` at 11.111 ns
   * - DR-27
     - The own scan check takes every cell of a scan flop type for a chain flop and
       fails on one that is on no chain, so the first layout with spare cells fails
       it.
     - minor
     - The check counts cells whose names begin with ``spare_`` apart from that rule
       and reports them. The spare flops stay scan flops, off the chains, so that a
       later change can stitch them in (plan, section Spare cells).
     - own check ``scan_shift`` and the scan check on the grade's database; one run
       on a copy with a spare flop renamed, which must fail
   * - DR-28
     - 3% of 11.111 ns is 0.33333 ns, and a setup uncertainty of 0.333 ns lies 0.3 ps
       under it.
     - minor
     - 0.334 ns in the locked limits and in the constraints, rounded up as 0.364 ns
       was at 12.121 ns.
     - sign-off ``clocks`` and ``sdc`` of ``galatia_sync_90`` against the locked
       limits
   * - DR-29
     - A core reset while a loop update waits in the smp domain for its marker leaves
       the update pending, and the marker applies it.
     - serious
     - The derotator clears its pending updates while the core's synchronized "in
       reset" flag is set.
     - bench ``repairs`` (loop update pending at a core reset)
   * - DR-30
     - A symbol that starts while an aborted upper half is still in the interpolator
       shares its grid: the new burst shifts the grid under the aborted symbol's last
       reads, and the aborted symbol's remaining writes shift the new grid. A missing
       bin within the first (TAPS/2) x 4 - 1 bins of a half leaves its first grid point
       reading a stale entry.
     - serious
     - The two grids are banks that each half takes in turn, held until the previous
       half's last read, each scheduled write takes its source from its position, and
       a burst whose symbol stopped shifts past the own points that will not come.
     - bench ``repairs`` (aborts at bins 1 to 1538 with bin 0 after 0 to 11 idle cycles,
       a missing bin across the first grid points of both halves) at TAPS 2, and
       ``scripts/taps_bench.py`` at TAPS 4 and 6
   * - DR-31
     - A reg reset clears the declaration toggle's synchronizer and its copies, which
       take the toggle's level after the release and set ``IRQ_STATUS.acquired``
       without a declaration.
     - minor
     - The synchronizer and its copies stay out of the reg reset, as the flag and
       error synchronizers are.
     - bench ``repairs`` (reg resets of 20 to 220 ns after one and two declarations)
   * - DR-32
     - An smp reset clears ``fft_valid`` and ``fft_start`` asynchronously while core_clk
       runs, inside the setup window of the FFT's input register and of the window
       tracking.
     - serious
     - No asynchronous clear from the smp reset into the core domain. The read half
       stops at the synchronized smp flag, and up to three queued words can leave
       meanwhile (interface, section Clocks and resets).
     - bench ``repairs`` (smp resets at random phases of core_clk, each change of the two
       ports checked against the last rising edge in the event-driven simulation)
   * - DR-33
     - The constraints take the neighbor 3.5 ns late for the bins' setup at every corner
       but count the outputs' hold from this block's mean, so no check covers an
       output held too briefly for a neighbor register clocked that late.
     - serious
     - One neighbor clock at each corner, 3.5, 1.91 and 1.27 ns at ss, tt and ff, for
       the setup and hold of the bins, estimates and time samples alike (plan, section
       East-edge budget).
     - sign-off ``slack`` of ``galatia_sync_90``, items ``output_hold`` at ss, tt and ff
   * - DR-34
     - The hand-off constraints are written with every corner loaded and carry the slow
       corner's lag at tt and ff too.
     - minor
     - A file for each mode and corner, written in a session of that corner alone.
     - ``make views``: each file read back on the hand-off netlist and parasitics
       within 0.01 ns of sign-off's worst setup and hold (``scripts/check_readback.py``)
