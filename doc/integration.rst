Galatia-SYNC integration
========================

Galatia-SYNC is the slot-synchronization and channel-estimation front end of the CMMB
demodulator. It is delivered as one flat hard block, ``galatia_sync``, in sky130
(sky130_fd_sc_hd) with six sky130_sram_2kbyte_1rw1r_32x512_8 macros. Samples from the
digital front end enter on the west edge. Time samples, FFT bins and channel estimates
pass to and from the FFT and equalizer on the east edge. The register port and the test
pins are on the south edge. What you see at the ports and registers is specified in the
Galatia-SYNC interface document, and the floorplan, clocks and budgets are derived in the
Galatia-SYNC plan.

The block passed sign-off in its eighth full pass. The database of that pass is the
result of run 4 of the two-round engineering change, made with the flow of commit
4b744aa (Engineering change in two rounds, repeaters along the route, section Runs).
``SIGNOFF_RECORD=1 make signoff`` on that database ended ``SIGNOFF PASS`` with 29 checks
passed and none failed, and every own check passed. The run was recorded, and a
release run (``signoff run --release``) on the same databases also ended ``SIGNOFF
PASS``. The figures in this guide come from that pass: its final layout and chain
report, its sign-off and own checks, its own clock report and ``make sram-read`` on the
same database. Each table names the run or report that made its figures, so that a
later pass can renew them in place. ``make views`` writes the views of a pass into
``build/flow/handoff``: the GDS, a LEF abstract, func timing models at ss, tt and ff,
the scan-inserted netlist with and without supply pins, SPEF at the three corners and
flat constraints of the three modes (Hand-off views run record). The views there were
written from the eighth pass's database, and the views check found the 242 signal pins
and both supplies in agreement across them.

Release 1.0 is the same database, built again. ``make signoff`` in a clean checkout of
commit a2de82e with an empty build folder rebuilt every stage, and each database came
out byte for byte that of the eighth pass. Its sign-off ended ``SIGNOFF PASS``, every
own check passed, and ``make views`` wrote the same abstract, netlists, timing models
and constraints (Release 1.0 run record). The figures in this guide are therefore
those of release 1.0 as well.

Outline
-------

Coordinates in this guide are in microns from the lower left corner of the unrotated
block. The flow fixes the outline in its floorplan settings, and the final layout
matches it.

.. list-table:: Outline (sign-off and floorplan check of the eighth pass, flow 4b744aa)
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 1,825.74 x 2,547.88 um, 4.652 mm2
   * - Core
     - 1,805.50 x 2,526.88 um in 929 rows, 1.400 tall to 1 wide
   * - Margin between core and die
     - 10.12 um on the west, east and north edges, 10.88 um on the south edge
   * - Utilization
     - 46.06% at the start (synthesized cells and macros), 49.36% as placed
   * - Cells
     - 54,724 synthesized, 62,083 placed

The six SRAMs fill the west column and the upper part of the east column. Each is
683.10 x 416.54 um.

.. list-table:: SRAM macros (final layout of the eighth pass, flow 4b744aa)
   :header-rows: 1

   * - Instance
     - Use
     - Lower left corner (um)
     - Orientation
   * - ``u_sample_ring/u_bank0/u_sram``
     - sample ring, smp_clk
     - 13.80, 2,074.36
     - MY
   * - ``u_sample_ring/u_bank1/u_sram``
     - sample ring, smp_clk
     - 13.80, 1,591.36
     - MY
   * - ``u_sample_ring/u_bank2/u_sram``
     - sample ring, smp_clk
     - 13.80, 1,108.36
     - MY
   * - ``u_sample_ring/u_bank3/u_sram``
     - sample ring, smp_clk
     - 13.80, 625.36
     - MY
   * - ``u_pilot_estimator/u_store0/u_sram``
     - pilot store, core_clk
     - 1,132.52, 2,074.36
     - R180
   * - ``u_pilot_estimator/u_store1/u_sram``
     - pilot store, core_clk
     - 1,132.52, 1,556.86
     - MY

Pins
----

The block has 242 signal pins, 27 on the west edge, 118 on the east edge and 97 on the
south edge. The north edge has no pins. West and east pins are met3 rectangles 2.0 um
deep and 0.30 um wide on a 4.08 um pitch. South pins are met2 rectangles 0.14 um wide
and 2.0 um deep on a 4.6 um pitch. All pins touch the die edge. Buses run from the
most significant bit, north to south on the west and east edges and west to east on
the south edge. The table gives the centre of the first and the last pin of each group.

.. list-table:: Pin map (final layout of the eighth pass, flow 4b744aa)
   :header-rows: 1

   * - Edge
     - Interface
     - Ports, in order along the edge
     - Direction
     - Centre (um)
   * - west
     - front-end samples
     - ``smp_clk``
     - in
     - y 372.98
   * -
     -
     - ``smp_rst_n``
     - in
     - y 368.90
   * -
     -
     - ``fe_valid``
     - in
     - y 364.82
   * -
     -
     - ``fe_i[11:0]``
     - in
     - y 360.74 to 315.86
   * -
     -
     - ``fe_q[11:0]``
     - in
     - y 311.78 to 266.90
   * - east
     - bins from the FFT
     - ``bin_valid``
     - in
     - y 1,516.74
   * -
     -
     - ``bin_index[11:0]``
     - in
     - y 1,512.66 to 1,467.78
   * -
     -
     - ``bin_i[15:0]``
     - in
     - y 1,463.70 to 1,402.50
   * -
     -
     - ``bin_q[15:0]``
     - in
     - y 1,398.42 to 1,337.22
   * - east
     - core clock and reset
     - ``core_clk``
     - in
     - y 1,303.22
   * -
     -
     - ``core_rst_n``
     - in
     - y 1,299.14
   * - east
     - channel estimates
     - ``est_valid``
     - out
     - y 1,265.14
   * -
     -
     - ``est_index[11:0]``
     - out
     - y 1,261.06 to 1,216.18
   * -
     -
     - ``est_i[15:0]``
     - out
     - y 1,212.10 to 1,150.90
   * -
     -
     - ``est_q[15:0]``
     - out
     - y 1,146.82 to 1,085.62
   * - east
     - time samples to the FFT
     - ``fft_valid``
     - out
     - y 1,051.62
   * -
     -
     - ``fft_start``
     - out
     - y 1,047.54
   * -
     -
     - ``fft_i[11:0]``
     - out
     - y 1,043.46 to 998.58
   * -
     -
     - ``fft_q[11:0]``
     - out
     - y 994.50 to 949.62
   * - south
     - register port
     - ``reg_clk``
     - in
     - x 674.59
   * -
     -
     - ``reg_rst_n``
     - in
     - x 679.19
   * -
     -
     - ``reg_req``, ``reg_we``
     - in
     - x 683.79, 688.39
   * -
     -
     - ``reg_addr[7:0]``
     - in
     - x 692.99 to 725.19
   * -
     -
     - ``reg_wdata[31:0]``
     - in
     - x 729.79 to 872.39
   * -
     -
     - ``reg_ack``
     - out
     - x 876.99
   * -
     -
     - ``reg_rdata[31:0]``
     - out
     - x 881.59 to 1,024.19
   * -
     -
     - ``reg_irq``
     - out
     - x 1,028.79
   * - south
     - test
     - ``test_mode``, ``scan_en``, ``scan_clk``
     - in
     - x 1,063.75, 1,068.35, 1,072.95
   * -
     -
     - ``scan_in[7:0]``
     - in
     - x 1,077.55 to 1,109.75
   * -
     -
     - ``scan_out[7:0]``
     - out
     - x 1,114.35 to 1,146.55

Routing layers and keep-outs
----------------------------

Signals inside the block route on met1 to met4, and sign-off found no signal net above
met4. The power grid uses the met1 cell rails, met4 and met5. Met5 carries supply
straps only, and they run the full width of the die. The project has made no abstract
that offers tracks over the block, so route nothing of the chip across the die area.

.. list-table:: Layers (final layout and sign-off of the eighth pass, flow 4b744aa)
   :header-rows: 1

   * - Layer
     - Use in the block
     - Extent
   * - met1
     - signals (667,067 um of wire), cell rails 0.48 um wide
     - core
   * - met2
     - signals (889,582 um), south pins
     - core, and pin wires to the south die edge
   * - met3
     - signals (228,580 um), west and east pins, SRAM supply rings
     - core, and pin wires to the west and east die edges
   * - met4
     - signals (156,002 um), vertical straps 1.6 um wide on a 27.14 um pitch, SRAM supply
       rings
     - straps from y 10.64 to 2,538.00
   * - met5
     - horizontal straps 1.6 um wide, VDD and VSS alternating 13.6 um apart, no signal
       wire (0 um in sign-off)
     - full die width, x 0 to 1,825.74

The margin between core and die holds no cells. It carries the pin wires and the met5
strap ends. The project sets no halo outside the die, so the spacing to neighbouring
blocks follows the chip's rules. Keep each pin reachable from outside the die on the
layer of the pin.

Supplies
--------

The block has one supply pair, VDD and VSS, at 1.8 V. It is fed only at both ends of
each met5 strap, on the west and east die edges, and the chip's grid must meet it
there. Each strap end is a met5 supply pin 10 um long from the die edge and as wide as
the strap. The grid generator also writes a 1.6 um square pin at each strap end, centred at
x 0.8 and 1,824.94, within the strap end. No supply pin lies on the north or south edge or inside the block.

.. list-table:: Feed points (final layout and sign-off of the eighth pass, flow 4b744aa)
   :header-rows: 1

   * - Net
     - met5 straps
     - Feed points
     - Strap centres (y)
     - Pitch
   * - VDD
     - 92
     - 184, at x 1.0 and 1,824.74
     - 38.08 to 2,513.28
     - 27.2 um
   * - VSS
     - 93
     - 186, at x 1.0 and 1,824.74
     - 24.48 to 2,526.88
     - 27.2 um

Sign-off takes these points from the ``[power]`` table of the sign-off configuration,
which ``flow/power_sources.tcl`` writes from the floorplan and ``make power-sources``
compares with the floorplan database. It holds them ideal and computes the static drop
inside the block.

.. list-table:: Static IR drop (sign-off of the eighth pass, flow 4b744aa)
   :header-rows: 1

   * - Rail
     - Worst drop
     - Of 1.8 V
     - Where
     - Limit
   * - VDD
     - 2.82 mV
     - 0.157%
     - ``u_pilot_estimator/u_store0/u_sram`` (1,474.07, 2,282.63)
     - 3% (54 mV)
   * - VSS
     - 2.32 mV
     - 0.129%
     - ``u_sample_ring/u_bank2/u_sram`` (355.35, 1,316.63)
     - 3% (54 mV)

The power in that analysis is the workload's, 115.75 mW at the typical corner, with
90.06 mW in the six SRAMs. The specification takes 8 mW for each ring SRAM and 12 mW for
each pilot SRAM (Galatia-SYNC requirements, section Targets). Sign-off takes one figure
per macro type and counts all six at 12 mW, so the drop is an upper bound.

The specification allows 3% static drop per rail, and the drops of the block and the
chip add. The block takes 0.157% on VDD and 0.129% on VSS. If you hold the whole path
from the chip's supply to the block's cells to 3%, the chip's grid may drop up to
51.2 mV (2.84%) on VDD and 51.7 mV (2.87%) on VSS at the feed points. Those two
allowances are arithmetic on the sign-off figures, not a chip-level analysis. A feed at
one edge only was not analysed.

Clocks
------

core_clk (82.5 MHz) enters on the east edge and smp_clk (40 MHz) on the west edge. Each
passes an on-chip clock controller (OCC) at the root of its tree, ``u_occ_core`` and
``u_occ_smp``, placed about 15 um and 29 um from their clock pins in the final layout of
the eighth pass. An OCC consists of a clock gate (sdlclkp_4) and a clock multiplexer
(mux2_8), and its delay is part of the insertion delay. In the sign-off path reports
of the eighth pass at the slow corner the pin to the OCC output takes 0.768 ns of
core_clk's insertion and 0.705 ns of smp_clk's. reg_clk (27 MHz) enters on the south
edge through a test clock multiplexer, ``u_reg_clk_mux``.
scan_clk (25 MHz) enters on the south edge and reaches the three domains through the two
OCCs and that multiplexer. With ``test_mode`` low the OCCs and the multiplexer pass the
functional clocks. The three functional clocks are asynchronous to each other, and you
need no phase relation between them.

.. list-table:: Clock trees (clock report of the eighth pass, flow 4b744aa,
   routed database with its extraction, rising edges at the sinks, no derate)
   :header-rows: 1

   * - Corner
     - Clock
     - Insertion (ns)
     - Skew (ns)
     - Earliest (ns)
     - Mean (ns)
     - Sinks
     - Target
   * - ss
     - core_clk
     - 3.344
     - 0.395
     - 2.949
     - 3.076
     - 3,030
     - 3.5 / 0.5, met
   * - ss
     - smp_clk
     - 3.355
     - 0.563
     - 2.792
     - 3.038
     - 2,469
     - 3.5 / 0.8, met
   * - ss
     - reg_clk
     - 2.584
     - 0.015
     - 2.570
     - 2.578
     - 182
     - none
   * - tt
     - core_clk
     - 1.903
     - 0.298
     - 1.605
     - 1.709
     - 3,030
     - met
   * - tt
     - smp_clk
     - 2.002
     - 0.407
     - 1.595
     - 1.736
     - 2,469
     - met
   * - tt
     - reg_clk
     - 1.462
     - 0.011
     - 1.451
     - 1.457
     - 182
     - none
   * - ff
     - core_clk
     - 1.327
     - 0.250
     - 1.077
     - 1.158
     - 3,030
     - met
   * - ff
     - smp_clk
     - 1.413
     - 0.316
     - 1.097
     - 1.195
     - 2,469
     - met
   * - ff
     - reg_clk
     - 0.992
     - 0.010
     - 0.982
     - 0.987
     - 182
     - none

Insertion is the latest sink arrival measured from the clock pin. Every tree meets its
insertion and skew targets at all three corners. At the slow corner the clocks reach the
SRAM clock pins at 3.085 to 3.344 ns on core_clk and 2.993 to 3.355 ns on smp_clk.

Port delays count from the mean clock arrival at the block's registers, which sign-off
measures at each corner with the 5% derates in place. They differ slightly from the
means of the clock report above, which is measured without derates.

.. list-table:: Mean arrival that the port delays count from (sign-off of the eighth
   pass, flow 4b744aa)
   :header-rows: 1

   * - Clock
     - Mode
     - ss (ns)
     - tt (ns)
     - ff (ns)
   * - core_clk
     - func and capture
     - 3.071
     - 1.672
     - 1.109
   * - smp_clk
     - func and capture
     - 3.033
     - 1.685
     - 1.121
   * - reg_clk
     - func
     - 2.576
     - 1.434
     - 0.952
   * - scan_clk
     - shift
     - 4.293
     - 2.382
     - 1.578

The FFT/equalizer clock
~~~~~~~~~~~~~~~~~~~~~~~

The specification gives bins in and channel estimates out an input and output delay
of 7.9 ns each, and the time samples an output delay of 5.5 ns, against a neighbor
clock with 3.5 ns latency (Galatia-SYNC requirements, section Targets). The port
constraints (``constraints/ports.sdc``) take one model of that clock at each corner
and use it for setup and hold alike. The neighbor's registers are clocked 3.5 ns
after the clock source at ss. Its tree is taken as built of the same cells as this
block's, so at tt and ff its latency falls in the ratio of this block's own tree
means (1 : 0.545 : 0.361), rounded up to 1.91 ns and 1.27 ns.

The delays count from the block's mean core_clk arrival at each corner, and each
adds the neighbor's lag behind that mean wherever the lag makes the check harder:

* the bins' setup delay is 7.9 ns plus the lag, since the neighbor launches them late;
* the estimates' and time samples' hold delay is minus the lag, since the neighbor
  takes them late, so each output must hold its value for the lag after the mean;
* the bins' hold delay stays 0 and the outputs' setup delays stay 7.9 and 5.5 ns,
  because a later neighbor would only loosen them.

A lag below zero counts as zero. The flow, which loads the slow and the fast corner
in one session, takes the slow corner's lag for setup and the fast corner's for hold.
Sign-off and the hand-off constraints take each corner's own lag.

.. list-table:: Neighbor latency and lag (release 2.0, run f1, mean arrivals of its
   sign-off)
   :header-rows: 1

   * - Corner
     - Neighbor latency (ns)
     - Block mean core_clk arrival (ns)
     - Lag (ns)
   * - ss
     - 3.5
     - 3.187
     - 0.313
   * - tt
     - 1.91
     - 1.735
     - 0.175
   * - ff
     - 1.27
     - 1.151
     - 0.119

Your chip meets these budgets if the FFT/equalizer's registers are clocked at the
latencies in the table, within the port slack of the sign-off tables at each corner
(section Release 2.0). A later neighbor takes that much from the outputs' hold slack,
and an earlier one takes it from the bins' hold and the outputs' setup slack.

The ``fe_*`` inputs and the register port count from the mean arrival of their clocks
and add no lag, so the front end and the host bus are to be balanced to the block's
mean.

Resets
------

Each functional domain has its own active-low reset pin: ``smp_rst_n`` on the west edge,
``core_rst_n`` on the east edge and ``reg_rst_n`` on the south edge. Assertion is
asynchronous. Release is synchronized in the domain, which leaves reset at the second
rising edge of its clock after the pin rises and accepts its first transfer at the
rising edge after that (Galatia-SYNC interface, section Clocks and resets). While every
functional clock runs, you can therefore assert and release each reset at any time and
in any order, and a pulse of any length is seen.

Another domain sees a reset only through its "in reset" flag, so keep every other
functional clock running from the reset's assertion until the flag clears (100 ns
after an smp release, 88.9 ns after a core release), at power-up as well. If a clock
was stopped during another domain's reset, repeat that reset with every clock running. The constraints bound each reset pin to 12.121 ns with clock latency
ignored and check no hold or removal at the pin. At the slow corner the reset pins have
at least 10.626 ns of slack against that bound in func mode, and 6.918 ns in shift and
capture, where they reach the flops directly (sign-off of the eighth pass).

.. list-table:: A reset of one domain alone (Galatia-SYNC interface, section Clocks and
   resets)
   :header-rows: 1

   * - Reset
     - Clears
     - Seen by the other domains
   * - ``smp_rst_n``
     - ring fill count, accumulators, peak search, frame timer, offset word, phase,
       trim, pending loop update and the smp registers. A new search starts at release.
     - The sample FIFO is flushed. Up to three words queued before the fall can still
       leave on ``fft_*``, one a cycle, in the first three core_clk cycles after it.
       Then ``fft_valid`` and ``fft_start`` stay low until the first sample accepted
       after release. Register accesses to the smp domain
       complete at once with read data 0 and ``ERROR.reset_access``.
   * - ``core_rst_n``
     - marker queue, pilot store state, partner flag, estimate pipeline and the core
       registers
     - The sample FIFO is flushed. The synchronizer keeps its timing and offset, and a
       loop update still pending when the flag reaches the smp domain is discarded. Register accesses to the core domain complete
       with an error as above.
   * - ``reg_rst_n``
     - register port, reg-domain registers and interrupt state
     - An open access to another domain is abandoned, and its handshake returns to idle.

Each domain publishes an "in reset" flag to the others, held after release for 8
core_clk or 4 smp_clk cycles. While a domain is in reset its outputs hold zero and its
inputs are ignored. In test mode each reset pin drives the resets of its domain
directly, without the synchronizer.

.. list-table:: Reset runs (sign-off of the eighth pass, flow 4b744aa)
   :header-rows: 1

   * - Run
     - What it does
     - Result
   * - bench ``resets``, RTL and final netlist
     - each reset alone, as 10 ns and 1 us pulses at eight phases of another clock, with
       0 to 2 words queued and a transfer at or one cycle before the first accepting
       edge, then each reset with a window marker just written
     - pass
   * - four-state reset check (Icarus)
     - power-up through one acquisition, then a 10 ns smp reset, a 1 us core reset and a
       50 ns reg reset, with the outputs checked for unknowns
     - pass, 22,720 samples, 9,228 estimates

Test
----

The block has three timing modes, and each has a constraint file.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Constraints
     - ``test_mode``
     - ``scan_en``
     - Clocks timed
   * - functional
     - ``constraints/func.sdc``
     - 0
     - 0
     - core_clk, smp_clk, reg_clk
   * - scan shift
     - ``constraints/shift.sdc``
     - 1
     - 1
     - scan_clk through both OCCs and the register-port multiplexer
   * - at-speed capture
     - ``constraints/capture.sdc``
     - 1
     - free, timed against scan_clk
     - core_clk and smp_clk through the OCC gates, scan_clk at the register port

A test follows this order. The OCC testbench (``tests/occ_pulse_tb.sv``) enters test
mode and runs its captures in this order, with the resets held and a few shift cycles
in place of a full load, and checks the clocks at the OCC outputs.

#. With ``scan_clk`` low and the functional clocks stopped low, raise ``test_mode``.
   The register-port multiplexer follows ``test_mode`` alone and is a plain
   multiplexer, so a change while a clock is high can cut a clock phase. ``test_mode``
   then stays high for the whole test.
#. Hold each reset pin at a steady level through shift and capture, since in test mode
   it reaches the flops of its domain directly.
#. Raise ``scan_en`` while ``scan_clk`` is low. Both OCCs then pass scan_clk, and the
   register domain already runs on it.
#. Shift. The longest chain has 815 flops, so a load takes 815 scan_clk cycles.
#. Run core_clk and smp_clk for at least four of their periods before ``scan_en``
   falls. Each OCC arms on a fall of ``scan_en`` that its two-flop synchronizer has
   seen, so it must have sampled ``scan_en`` high first.
#. Lower ``scan_en`` while ``scan_clk`` is low. Each OCC passes two pulses of its
   functional clock, launch and capture, on the fourth and fifth rising edges after the
   fall (one edge later if the synchronizer misses the first). No pulse is shorter than
   the functional half period. The register domain stays on scan_clk and captures on
   each rising edge of scan_clk while ``scan_en`` is low. The OCC testbench keeps
   scan_clk running through the capture window, and the bench's ``occ`` run also
   captures with scan_clk stopped low.
#. Keep ``scan_en`` low for at least six scan_clk periods (about 240 ns), the shortest
   window that has been simulated, so that both pulses of smp_clk are over. Then raise
   ``scan_en`` while ``scan_clk`` is low and shift the result out.
#. Leave test mode by lowering ``test_mode`` under the same conditions as in the first
   step.

``scan_en`` may change only while ``scan_clk`` is low (Galatia-SYNC interface, section
Test mode). In capture mode the paths from ``scan_en`` to the scan-enable and clock-gate
test pins and to the OCC synchronizers are bounded to one scan_clk period (40 ns), and
they have 8.973 ns of slack at the slow corner (sign-off of the eighth pass).

There are eight chains, each in one clock domain. The flow swaps the flops to scan flops
after the floorplan and stitches them by location. The 56 synchronizer, ``reset_sync``
and OCC flops are left off the chains.

.. list-table:: Scan chains (chain report of the eighth pass, flow 4b744aa, confirmed on
   the final netlist by the scan check in its sign-off run)
   :header-rows: 1

   * - Chain
     - Input and output
     - Domain
     - Flops
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - core_clk
     - 753
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - core_clk
     - 752
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - core_clk
     - 752
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - core_clk
     - 753
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - smp_clk
     - 814
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - smp_clk
     - 815
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - smp_clk
     - 814
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - reg_clk
     - 170

The flop order of each chain is in the chain report that the flow writes beside its
results (``scan_chains.rpt``).

.. list-table:: Test runs (sign-off of the eighth pass, flow 4b744aa)
   :header-rows: 1

   * - Run
     - Result
   * - scan check of the final netlist
     - pass, 8 chains of 5,623 flops, one clock each, 25 synchronizers whose first stages
       feed only their second
   * - scan shift simulation of the final netlist (Icarus, kit cell models)
     - pass, 7,417 bits compared
   * - OCC pulse simulation (``tests/occ_pulse_tb.sv``)
     - pass, 512 captures over 32 phases of core_clk and smp_clk and 16 of reg_clk, two
       pulses each at the functional period
   * - bench ``occ``, RTL and final netlist
     - pass

Port budgets
------------

The port delays are those of the specification and are set in
``constraints/ports.sdc``. Each counts from the mean arrival of its clock in the table
of the Clocks section. The minimum delay of each port is 0 ns. Sign-off drives each
input with a sky130_fd_sc_hd__buf_4 and loads each output with 10 fF, so a longer
chip-level connection than that uses up slack. Each figure is the worst over the ports
of its row.

.. list-table:: Port budgets as signed off (sign-off of the eighth pass, flow 4b744aa)
   :header-rows: 1

   * - Ports
     - Clock in func
     - Delay, max (ns)
     - Setup slack, func, ss (ns)
     - Hold slack, func, ff (ns)
     - Hold slack, shift, ff (ns)
   * - ``fe_*`` inputs
     - smp_clk
     - 11.2
     - 9.742
     - 0.320
     - 0.283
   * - ``bin_*`` inputs
     - core_clk
     - 7.9
     - 0.312
     - 0.165
     - 0.109
   * - ``est_*`` outputs
     - core_clk
     - 7.9
     - 1.480
     - 0.222
     - 0.230
   * - ``fft_*`` outputs
     - core_clk
     - 5.5
     - 4.493
     - 0.304
     - 0.312
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - reg_clk
     - 14.815 (40%)
     - 14.533
     - 0.235
     - 0.266
   * - ``reg_ack``, ``reg_rdata``, ``reg_irq``
     - reg_clk
     - 14.815 (40%)
     - 19.920
     - 0.217
     - 0.132
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - scan_clk
     - 16.0 (40%)
     - 19.554 (shift)
     -
     - 0.076
   * - ``scan_out``
     - scan_clk
     - 16.0 (40%)
     - 19.985 (shift)
     -
     - 0.248

In shift mode all ports are timed against scan_clk with the same delays, except the
register port, which takes 40% of the scan_clk period (16.0 ns) there and in capture
mode. Capture mode times the sample and core ports as the functional mode does and the
register port against scan_clk, where the register inputs have their least hold slack,
0.182 ns at the fast corner. For the register inputs, sign-off lists the worst path into
each register, and the figure is the least of those paths that start at one of these
ports. Sign-off found no setup or hold miss in any mode, and the least hold slack in
the block was 0.058 ns, in shift mode at the fast corner.

Sign-off also holds the port registers of each clock close to its mean arrival, within
the larger of 3% of the period and 500 ps. The worst was core_clk at 0.116 ns at the
slow corner in func and capture, and scan_clk at 0.226 ns in shift (sign-off of the
eighth pass, flow 4b744aa).

SRAM timing estimates
---------------------

The kit gives the SRAM one Liberty view, typical at 1.8 V and 25 C. The flow copies it
as the slow and the fast view, without the 0.04 ns slew limit of its pins, which no
kit driver meets at the slow corner. The sign-off configuration holds the address and
mask pins to the constraints' 0.75 ns slew limit instead, and the constraints derate the
SRAMs by 10% early and late. All figures that involve an SRAM are therefore
estimates, as sign-off notes in its timing and power checks. The pilot stores are read
in half a core_clk cycle (Galatia-SYNC plan, section Budgets).

.. list-table:: SRAM read paths at ss, func mode, extracted (``make sram-read`` on the
   database of the eighth pass, flow 4b744aa, estimates)
   :header-rows: 1

   * - SRAM
     - Worst read setup slack (ns)
   * - ``u_pilot_estimator/u_store0/u_sram`` (upper pilot store)
     - 4.704
   * - ``u_pilot_estimator/u_store1/u_sram`` (lower pilot store)
     - 4.692
   * - ``u_sample_ring/u_bank0/u_sram`` to ``u_bank3/u_sram``
     - 9.921 to 10.246

At the SRAM clock pins sign-off found 4.865 ns of pulse-width slack and 10.165 ns of
period slack at the slow corner, on the same typical view (sign-off of the eighth pass).
It found no pin over its load limit at any corner. At tt and ff the pin nearest its
limit is the upper pilot store's ``dout1[28]``, with 7.076 fF at tt against 27.56 fF.

What is open
------------

The sign-off run of the eighth pass ended ``SIGNOFF PASS``, with 29 checks passed, none
failed and five not applicable. The own checks (check_floorplan, clock_report,
scan_shift, occ_pulse, occ_netlist and reset_xcheck) passed as well. The least setup
slack is 0.008 ns, in func and capture mode at ss inside the pilot rotation
(``u_pilot_estimator/u_rotate``), and the least hold slack is 0.058 ns, in shift mode
at ff. No check fails, and the items below are those that sign-off leaves to you or
does not cover.

.. list-table:: Open items (eighth pass, flow 4b744aa)
   :header-rows: 1

   * - Item
     - Figure
     - What it means for you
   * - neighbor latency
     - the east-edge ports are timed against the FFT/equalizer clocked at 3.5, 1.91 and
       1.27 ns at ss, tt and ff (section The FFT/equalizer clock)
     - keep the neighbor's latency at each corner within the port slack of that
       section's model
   * - hand-off views
     - the LEF abstract and the timing models have not been read at a chip top, and the
       abstract carries no antenna values
     - check pin access and the block's antenna exposure at the top
   * - port constraints outside this project
     - ``constraints/ports.sdc`` computes the mean arrival with a procedure of the
       installed sign-off command
     - use the flat constraints of ``make views``, which name the reference registers
   * - DRC and LVS scope
     - density was not checked, and the SRAMs are black boxes (the kit's)
     - chip-level density and SRAM checks are yours
   * - SRAM timing and power
     - typical Liberty view only, copied to the slow and fast corners
     - every path and power figure that involves an SRAM is an estimate
   * - match to the RTL
     - 4 of 17,871 compare points rest on 64 random runs of 20,000 cycles, not on a
       proof, and the comparison holds ``scan_en`` at 0
     - with ``scan_en`` at 0 the final netlist is proved equal to the synthesized
       netlist, and gate simulation of it passes
   * - test patterns
     - none generated, fault coverage unknown
     - the chains and the OCC capture are in place for them

Release 1.1
-----------

Release 1.1 adds one interrupt source for each far domain's datapath errors. It is
made as a change on release 1.0's final database (``eco/error_irq``): 39 new cells
and the antenna diodes of their routes, in open rows beside the register port,
``smp_regs`` and ``core_regs``, with every release 1.0 cell left in its place. The
interface document gives the registers, the handler sequence and the latencies.

Register change
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Release 1.1
   * - ``ID`` (0x00)
     - reads 0x47530101 (0x47530100 in release 1.0): firmware tells the releases
       apart by it
   * - ``STATUS`` (0x02)
     - bit 4 ``smp_error`` and bit 5 ``core_error``, read-only: high while a bit of
       ``SMP_ERROR`` (``CORE_ERROR``) is set, as seen through the synchronizers
   * - ``IRQ_ENABLE`` (0x03)
     - bits 2 and 3 enable the two new sources, reset 0
   * - ``IRQ_STATUS`` (0x04)
     - bits 2 and 3, W1C, set when the matching ``STATUS`` bit rises

With both new enables at 0 (their reset value), ``reg_irq`` behaves as in release
1.0. The ``STATUS`` bit follows a far error within three reg_clk cycles, and the
``IRQ_STATUS`` bit and ``reg_irq`` within four.

Pins, abstract and timing
~~~~~~~~~~~~~~~~~~~~~~~~~

No port, pin, pin order, outline or supply pin changed: sign-off's ``frozen`` check
compares them with release 1.0's final database, together with every release 1.0
cell's place and the clock tree. ``make views`` writes release 1.1's views into
``build/flow/handoff/error_irq``; release 1.0's come from
``HANDOFF_CONFIG=signoff/galatia_sync.toml make views`` (set in the environment)
into ``build/flow/handoff/eco``. The two LEF abstracts, both written by ``make views`` from one build, are byte
for byte the same (Release 1.1 run record, section The change, second version). The new flops are clocked from the leaves of
the registers beside them, so the clock ports' loads and the port budgets of this
guide stand.

Scan chains
~~~~~~~~~~~

The eight new functional flops join chains of their own domain: chain 3 (core_clk)
is 754 flops long, chain 6 (smp_clk) 815 and chain 7 (reg_clk) 176. The four new
synchronizer flops stay off the chains. The chain report of release 1.1 is
``error_irq_chains.rpt`` beside the flow's results.

Changed layers
~~~~~~~~~~~~~~

Release 1.0 has no spare cells, so the change is not metal-only.
A layer comparison of the two final GDS files (release 1.0's and release 1.1's,
from the same build, by a script of release 1.1's commit) found 25 of 57 layers changed: the cell layers (nwell,
diffusion, poly, implants, licon, li1 and mcon), met1 to met4 with via to via3, and
fill layers of datatype 28. met5 and via4 did not change, so the supply straps
and pins are those of release 1.0.

Sign-off
~~~~~~~~

Release 1.1's sign-off (configuration ``galatia_sync-error_irq``) passes every check
at ss, tt and ff in the func, shift and capture modes: worst setup +0.008317 ns
(release 1.0: +0.007614 ns), worst hold +0.056847 ns in shift mode at ff (release
1.0: +0.057808 ns), no DRC, LVS, antenna or routing fault, ``equiv`` against the
patched RTL's synthesis and ``rtl`` against the patched RTL, and every own check
passes (Release 1.1 run record, section Pin order of the ID decode). Every other
table of this guide gives release 1.0's figures; the clock figures of release 1.1
differ from them by 2 ps at most at ss for core_clk and smp_clk (core_clk 3.342 /
0.395 ns, smp_clk 3.354 / 0.562 ns), and the reg_clk tree has 192 sinks in place of
182 (2.608 / 0.038 ns at ss).

Release 2.0
-----------

Release 2.0 is the 90 MHz grade: core_clk runs at 11.111 ns with release 1.1's
function, registers and ports. It is a new layout from synthesis, so every figure of
release 1.0 in the tables above is replaced by the grade's run records, and it is
the first layout with spare cells. smp_clk, reg_clk, scan_clk, the modes, the
outline, the layers, the supply pins, the pin edges, the pin order and pitch and the
scan chain targets do not change.

Pins and macros
~~~~~~~~~~~~~~~

The pilot SRAMs moved to the south end of the east edge, flush with the core's east
edge: ``u_pilot_estimator/u_store1`` (mirrored) at y 52.66 to 469.20 um and
``u_pilot_estimator/u_store0`` (rotated by 180 degrees) at y 1,349.86 to 1,766.40 um,
with the pilot logic in the 880.66 um gap between them. The ring SRAMs stay where
they were. The 118 east pins moved into that gap, each 321.64 um further south, in
the same order and on the same 4.08 um pitch. No west or south pin moved.

.. include:: pin_moves.inc

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

The core_clk crossing bounds and the reset pin bounds are 11.111 ns, with clock
latency ignored and no hold or removal check at the pin. In capture mode the paths
from ``scan_en`` to the core domain's scan enables, clock-gate test pins and OCC
synchronizer are bounded to 38.2 ns, inside the OCC's window of 16 + 2 x 11.111 =
38.222 ns, and those to the smp domain stay at one scan_clk period (40 ns, inside
66 ns). The error interrupt of the core domain now reaches ``STATUS`` within 85.2 ns
and ``reg_irq`` within 122.2 ns (Galatia-SYNC interface, section Error interrupts).

The port budgets at the east edge keep their values and count from the mean core_clk
arrival at the port registers, with the neighbor's lag of section The FFT/equalizer
clock. The grade's tree puts the mean at 3.187, 1.735 and 1.151 ns at ss, tt and ff.
Each bin port buffer is a clkdlybuf4s50_1, which the closure change sets for the bins'
hold in shift mode, and each estimate and time-sample output holds its value for the
neighbor's lag.

.. list-table:: East-edge slack as signed off (release 2.0, run f1 at e99d6e6, ns)
   :header-rows: 1

   * - Path
     - ss
     - tt
     - ff
   * - bins, setup (func and capture)
     - +0.694
     - +1.712
     - +2.136
   * - bins, hold (func and capture)
     - +0.659
     - +0.346
     - +0.205
   * - bins, hold (shift)
     - +0.468
     - +0.230
     - +0.133
   * - estimates and time samples, output setup (func)
     - +1.484
     - +2.228
     - +2.486
   * - estimates and time samples, output hold (func), against the neighbor
     - +0.634
     - +0.245
     - +0.112

The bin and output figures are those of the hand-off constraints read back on the
hand-off views (``make views``), which agree with sign-off within 0.002 ns. The LEF keeps
the outline, layers, supply pins and pin shapes of release 1.1; only the places of
the 118 east pins change (table above).

Spare cells
~~~~~~~~~~~

Spare groups for metal-only changes sit over each clock domain's logic, one group per
195 um square that holds logic of the domain. Each group holds an ``sdfrtp_1``, two
``nand2_1``, two ``nor2_1``, two ``inv_2``, a ``mux2_1``, an ``xor2_1``, a ``buf_2``
and a ``conb_1`` that ties every input. Names run ``spare_<domain>_<group>_<cell>``
(for example ``spare_smp_12_flop``). Outputs are open, the flops' clocks are tied low
and the flops are on no chain. ``make spare-report`` lists each group's place and
nearest domain.

.. list-table:: Spare groups (own spare report on the final database)
   :header-rows: 1

   * - Domain
     - Groups
     - Cells
     - Area (um2)
   * - core_clk
     - 27
     - 297
     - 2,229.6
   * - smp_clk
     - 27
     - 297
     - 2,229.6
   * - reg_clk
     - 2
     - 22
     - 165.2

A metal-only change uses the spares in place: no base layer moves, so only the metal
and via layers of the GDS change. The change disconnects a spare input from its
group's tie net and connects it to the signal it needs, connects the spare output to
the loads it takes over, and routes again only the nets whose pins changed: on the
routed database, ``global_route -start_incremental``, the new connections,
``odb::dbWire_destroy`` on each touched net, ``global_route -end_incremental`` and
``detailed_route``, then a new GDS and a full sign-off. A spare flop used as a
register takes its clock from the nearest leaf net of its domain's tree, where its
clock pin adds one load, and its reset from the domain's reset net; it stays off
the scan chains, so the scan check keeps counting it apart, and a flop that the
tester must see needs a chain change, which is not a metal-only change. The spare
report gives each group's cells, place and nearest domain, from which a change
picks the group beside the logic it mends.

The chains hold 5,878 scan flops (run f1): four core_clk chains of 814 or 815 flops,
three smp_clk chains of 814 or 815 and one reg_clk chain of 176. 58 synchronizer,
``reset_sync`` and OCC flops are left off the chains.

Sign-off
~~~~~~~~

Release 2.0 is signed off in every mode and corner: ``make signoff`` of run f1 at
e99d6e6 ended ``SIGNOFF PASS galatia_sync_90: 28 passed`` with every own check passing
(run record Release 2.0 repairs). The grade's clock figures from the own clock report
are 3.312 / 0.270 ns (core_clk insertion and skew) and 3.224 / 0.495 ns (smp_clk) at ss,
1.815 / 0.178 and 1.810 / 0.304 ns at tt, and 1.216 / 0.144 and 1.209 / 0.207 ns at ff.
The other tables of this guide that name an earlier run keep that run's figures.
