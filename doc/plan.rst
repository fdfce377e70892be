Galatia-SYNC plan
=================

Galatia-SYNC is hardened flat as one level, ``galatia_sync``, in sky130_fd_sc_hd with six
sky130_sram_2kbyte_1rw1r_32x512_8 macros. What you see at its ports is specified in the
interface document. This plan gives the units, their internal connections, the clocks
and modes, the floorplan and the budgets.

This is the plan of release 2.0, the 90 MHz grade. It has release 1.1's function and
runs core_clk at 11.111 ns, where releases 1.0 and 1.1 ran it at 12.121 ns (82.5 MHz).
It is built afresh from synthesis and is the first layout with spare cells. Figures
that come from release 1.0 or 1.1 are marked as theirs. Where the grade has no run yet,
the plan gives its requirement.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Function
   * - ``u_occ_smp``, ``u_occ_core``
     - ``occ``
     - smp_clk, core_clk
     - on-chip clock controllers at the clock roots
   * - ``u_reg_clk_mux``
     - ``clock_mux``
     - reg_clk, scan_clk
     - selects scan_clk for the register domain in test mode
   * - ``u_smp_reset``, ``u_core_reset``, ``u_reg_reset``
     - ``reset_sync``
     - own domain
     - asynchronous assertion, synchronous release
   * - ``u_sample_ring``
     - ``sample_ring``
     - smp_clk
     - input register, ring of four ``sram_512x32`` (``u_bank0`` to ``u_bank3``), old sample
   * - ``u_slot_sync``
     - ``slot_sync``
     - smp_clk
     - conjugate product, accumulators, peak search, ``cordic_vector`` for the offset
   * - ``u_frame_timer``
     - ``frame_timer``
     - smp_clk
     - slot position, window markers
   * - ``u_derotator``
     - ``derotator``
     - smp_clk
     - phase accumulator, ``cordic_rotate`` (12 bits), loop update receiver
   * - ``u_smp_regs``
     - ``smp_regs``
     - smp_clk
     - smp-domain registers
   * - ``u_sample_fifo``
     - ``sample_fifo``
     - smp_clk to core_clk
     - 8-word asynchronous FIFO, ``fft_*`` output flops
   * - ``u_pilot_estimator``
     - ``pilot_estimator``
     - core_clk
     - bin input flops, marker queue, pilots, store of two ``sram_512x32``
       (``u_store0``, ``u_store1``), trim alignment, common phase, loop update sender
   * - ``u_channel_interp``
     - ``channel_interp``
     - core_clk
     - grid, ``TAPS``-tap interpolation, ``est_*`` output flops
   * - ``u_core_regs``
     - ``core_regs``
     - core_clk
     - core-domain registers
   * - ``u_reg_port``
     - ``reg_port``
     - reg_clk
     - host port, reg-domain registers, interrupt, near ends of the two bridges
   * - ``u_smp_bridge``, ``u_core_bridge``
     - ``reg_bridge``
     - smp_clk, core_clk
     - far ends of the bridges

The wrappers ``sram_512x32``, ``clock_gate`` (sky130_fd_sc_hd__sdlclkp), ``clock_mux``,
``sync_bit`` and ``reset_sync`` hold every kit cell and every synchronizer, so that the
rest of the RTL is plain logic.

Internal connections
--------------------

**FIFO word.** The derotator writes one 50-bit word per sample into ``sample_fifo``:
``{mark, first, symbol[5:0], seq[1:0], trim[15:0], i[11:0], q[11:0]}``. On the read
side, the FIFO drives the ``fft_*`` flops and gives ``pilot_estimator`` the same word with
a one-cycle valid, in the cycle in which it appears on ``fft_*``.

**Loop update.** ``pilot_estimator`` holds ``cpe_seq[1:0]`` and ``cpe_d[15:0]`` steady and
then toggles ``cpe_toggle``. ``derotator`` passes the toggle through a ``sync_bit``, and on
a change captures the held value. Both registers reset to zero, so a core reset can
at most present an update with d = 0, which the receiver ignores. The receiver also
ignores updates while the core "in reset" flag is set.

**Register bus.** Each ``reg_bridge`` far end turns a bridge access into a one-cycle
``bus_req`` with ``bus_we``, ``bus_addr[5:0]`` and ``bus_wdata[31:0]``. The register block
of the domain returns ``bus_rdata[31:0]`` combinationally for ``bus_addr`` in the same
cycle, and the bridge captures it.

**Flags.** Each domain publishes ``in_reset`` from a flop that its reset sets
asynchronously and that clears 8 (core) or 4 (smp) cycles after release. Readers take
it through ``sync_bit`` with a reset value of 1. The smp domain also publishes
``locked`` for the interrupt.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port and edge
     - Period
     - Setup / hold uncertainty
     - Reaches
   * - core_clk
     - ``core_clk``, east
     - 11.111 ns
     - 0.334 / 0.05 ns
     - ``u_occ_core``, then the pilot estimator, interpolator, core registers, FIFO read
       half and pilot SRAMs
   * - smp_clk
     - ``smp_clk``, west
     - 25.0 ns
     - 0.75 / 0.05 ns
     - ``u_occ_smp``, then the ring, synchronizer, frame timer, derotator, smp registers,
       FIFO write half and ring SRAMs
   * - reg_clk
     - ``reg_clk``, south
     - 37.037 ns
     - 1.112 / 0.05 ns
     - ``u_reg_clk_mux``, then the register port
   * - scan_clk
     - ``scan_clk``, south
     - 40.0 ns
     - 1.2 / 0.05 ns
     - both OCCs and ``u_reg_clk_mux``

Setup uncertainty is 3% of the period, rounded up to the picosecond, and hold
uncertainty is 50 ps. For core_clk 3% is 0.33333 ns, so 0.333 ns would lie under it and
the constraints and the locked limits take 0.334 ns. Releases 1.0 and 1.1 ran core_clk
at 12.121 ns with 0.364 ns. smp_clk, reg_clk and scan_clk are the same in every
release.

The SDC creates exactly these four clocks on their ports. No generated clock is needed,
because the clocks propagate through the OCCs and the mux. The three functional domains
are asynchronous to one another, and every path between them is bounded with
``set_max_delay -ignore_clock_latency`` and cut for hold. No clock groups are used, so
that every crossing keeps its bound in every mode.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - SDC
     - ``test_mode``
     - ``scan_en``
     - Clocks timed
   * - Functional
     - ``func``
     - 0 (case)
     - 0 (case)
     - core_clk, smp_clk, reg_clk
   * - Scan shift
     - ``shift``
     - 1 (case)
     - 1 (case)
     - scan_clk through both OCCs and the register mux
   * - At-speed capture
     - ``capture``
     - 1 (case)
     - free, timed against scan_clk
     - core_clk and smp_clk through the OCC gates, scan_clk at the register port

In capture mode each OCC's mux select is held at its capture value by case analysis,
since ``scan_en`` is low through both pulses. The register domain runs on scan_clk for
the whole of test mode, so its mux never switches while ``scan_en`` moves.

In shift mode scan_clk clocks every chained flop, and the register port's delays count
from scan_clk's mean arrival over all of them. The register domain's own tree is
shallow, so the flow delays it by clock delay cells after its mux until its mean lies
within 0.5 ns of that mean at the slow corner. In functional mode this only adds to
reg_clk's insertion, which its port delays follow.

OCC
---

Each OCC contains a ``clock_gate`` on the functional clock and a ``clock_mux`` that
selects scan_clk while ``test_mode`` and ``scan_en`` are both high. The gate's test enable
is tied low, and its enable is the OR of ``!test_mode`` and the two-pulse window. When
``scan_en`` falls in test mode, a ``sync_bit`` brings the edge into the functional clock,
and a two-cycle window opens the gate for exactly the launch and the capture pulse. The
gate's latch follows its enable only while the clock is low, so no runt pulse can
appear. The mux select changes only when ``scan_en`` changes, while scan_clk is low and
the gate is closed. The two pulses are one functional period apart, 11.111 ns for
core_clk and 25.0 ns for smp_clk. The OCC sits at its clock root, next to its clock
pin, inside the 3.5 ns insertion budget.

Clock trees
-----------

Each domain is split into regions of at most 450 um width plus height and 300 sinks,
and each region gets a clkbuf_16 tap at its centroid. The port flop groups get taps of
their own, and every SRAM clock pin joins the region nearest it. The tree builder works
below the taps only. Above them the flow lays a trunk from the mux to a split point,
which lies late on the core path so that the 5% derate acts on a short uncommon part,
and a feed of its own from there to each tap, with a repeater every 900 um. A unit clock
gate sits beside the trunk's last buffer and drives its own wire to the split point, so
its registers have the same depth as the free ones. Taps are balanced by delay cells at
the start of their feeds: core_clk's to its latest tap, smp_clk's to within 0.30 ns of
it. Delay cells at the core mux then set the mean core_clk arrival at ff near the
neighbor's 1.27 ns, which the outputs' hold asks for (section East-edge budget), against
the 3.5 ns cap at ss. A feed whose vertical leg would lie deep over an SRAM runs beside
it instead, since an SRAM leaves met4 clear only along its edges. Pad buffers on early leaves come only as a last step, and never on the leaves of
the port flop groups, whose place the east-edge budget sets. scan_clk is buffered at its
pin on the south edge with a feed to each mux, so that its mean stays within 0.47 ns of
core_clk's, and a delay cell at the scan_clk pin of the earlier OCC mux brings the core and
smp means under scan_clk within 0.05 ns of each other, so that the bins' shift-mode hold
counts from the core's mean as their functional hold does. Every net is named apart from
every cell, since a Verilog netlist holds both in one scope. The grade's figures are in the
run record of its clock trees.

Data path timing
----------------

A sample arrives every 4 smp_clk cycles. The ring reads the old sample and writes the
new one in two of those cycles, with one macro enabled. The conjugate product takes the
cycles before the accumulator update, and the update and the peak compare share one
cycle of 24.25 ns after uncertainty. This fits only with carry-save forms: the update is
one 3:2 stage and one carry-propagate add of 36 bits, and |Re| + |Im| takes its sign
corrections as carry-ins before the compare.

A symbol period is 4,632 samples (463.2 us), or 41,688 core_clk cycles at 90 MHz
(38,214 at 82.5 MHz), of which the 4,096 bins take 4,096. The core datapath is
therefore idle for about 90% of the time, and its clock is gated between symbols. The
workload's 4,096 bins, sent back to back, take 4,124 cycles from the first bin in to the
last estimate out, against the specification's 4,200, and every estimate leaves exactly
29 cycles after its bin. Both figures are counted in core_clk cycles and are the same at
either clock rate.

.. list-table:: Estimate latency, 29 cycles from bin to estimate
   :header-rows: 1

   * - Part
     - Cycles
   * - look-ahead, worst case (six taps)
     - 11
   * - input flop, pilot decode and grid
     - the rest of the pipeline
   * - coefficient multiply and sum
     - the rest of the pipeline
   * - output flop
     - 1

The loop update of symbol n must reach the smp domain before the marker of symbol
n + 2, which comes 926.4 us after symbol n's marker. Symbol n's body ends 409.6 us after
its marker, and its last bin leaves the FFT 4,095 core_clk cycles after its first, which
is 45.5 us at 90 MHz (49.6 us at 82.5 MHz). The update then crosses to smp_clk within
the 11.111 ns crossing bound and two smp_clk edges, 11.111 + 2 x 25.0 = 61.1 ns. This
leaves about 471 us (467 us at 82.5 MHz) for the FFT's own latency and the estimator's
few cycles of phase measurement after the last continual pilot, so the loop delay of
two symbols holds with more room at 90 MHz than before.

Floorplan
---------

The outline was sized once, at RTL freeze, from the synthesized cells and the six
macros at 46% utilization, in a rectangle 1.4 tall to 1 wide. It is now fixed in
``flow/floorplan.mk``, so that a later synthesis or an engineering change cannot move
it, and the floorplan check reports the starting utilization that a new synthesis
gives inside it (44 to 48% accepted).

The plan's size was 37,000 cells. The first synthesis counted 66,602 cells with four
interpolator taps and 54,511 with two, since the two rotation CORDICs and the pilot
estimator alone hold about 38,000. ``TAPS`` is therefore 2, the setting within 2 to 6
that comes nearest the plan, and the planned size is corrected to the measured count.
The specification's bar is 74,000 cells.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Value
   * - SRAM macro
     - 683.1 x 416.54 um, 284,538 um2
   * - six macros
     - 1,707,230 um2
   * - standard cells, synthesis at RTL freeze (54,421 cells)
     - 392,035 um2
   * - core area at 46%
     - 4.56 mm2
   * - core, 1 wide to 1.4 tall on whole rows (929 rows)
     - 1,805.50 x 2,526.88 um
   * - die, with a 10.12 um margin
     - 1,825.74 x 2,547.88 um, 4.652 mm2
   * - ring column height, four macros and three 60 um channels
     - 1,846 um
   * - pilot column height, two macros and a 100 um channel
     - 933 um
   * - centre strip between the columns
     - about 447 um

.. list-table:: Regions
   :header-rows: 1

   * - Region
     - Contents
   * - North strip
     - a routing channel of 41.4 to 48.3 um above both columns, for the pins on the
       macros' top edges
   * - West column, below the north strip
     - the four ring SRAMs at the west core edge, with their east edge on the routing
       grid, mirrored so that their address and control pins face east, with 66.5 um
       channels between them
   * - East column, below the north strip
     - the two pilot SRAMs flush with the east core edge, turned (R180 and MY) so that
       the read data edges of port 1 face each other across a 101 um channel and the
       read address pins face west
   * - Centre strip
     - open rows, crossed by the ring's shared bank nets and the upper pilot store's
       feeds, which take a repeater every 500 um
   * - South-west, below the ring column
     - ring control, front-end input flops, ``u_occ_smp``
   * - South, between the ring column and the pilot column
     - ``slot_sync``, ``derotator``, ``frame_timer``, FIFO write half
   * - South-east, below the pilot column
     - ``pilot_estimator``, ``channel_interp``, FIFO read half, east port flops,
       ``u_occ_core``
   * - South-centre
     - ``reg_port`` and the test pins

The sample domain stays in the south, between the front-end pins on the west edge and
the FIFO's read half in the south-east, because nearly all of its nets run along that
path. Moved into the centre strip beside the ring's control pins, it would shorten
only the ring's few shared bank nets (about 1 mm each, ten of them slow once routed on
the third full pass) and lengthen the sample path on both sides. Those nets are
repeated at placement instead (``flow/post_resize.tcl``). The read data of every SRAM
lands in a capture register, or the hold mux ahead of it, placed in the rows against
the macro's data edge (``flow/sram_capture.tcl``), so that no read data net runs
longer than a few microns past its pin.

Pins follow the data. The ``fe_*`` group is on the west edge below the ring column. The
118 east pins are below the pilot column, from north to south: bins, core clock and
reset, estimates, then time samples. Register and test pins are on the south edge.
Each ``bin_*`` and ``est_*`` flop lies within 100 um of its pin, with only the port's
buffer between them (section East-edge budget).

The pilot stores write through port 0 and read through port 1, whose data pins lie on
the macro's top edge, so each store has pins on two opposite edges. Flush with the
core top, the upper store's north pins overflowed global routing, which is why both
columns start below a north channel. Their top edges, and the ring column's east edge,
lie exactly on the 6.9 um global routing grid, because the router copies the macro's met3 obstruction strip near its
top edge onto met2 and met4, and a top edge above a grid line leaves the cells in the
routing row above the macro without vertical tracks.

Each SRAM data output allows 0.0276 pF, about 120 um of met3, so the read-capture flops
must sit near the data pins. The pilot SRAMs' shared channel therefore stays open for
placement, and the ring channels keep open rows along their data edges. Soft placement
blockages cover the rest of each channel so that the channel mouths stay routable.

Signals route on met1 to met4. The power grid is met4 (vertical) and met5 (horizontal),
and the SRAM supply rings on met3 and met4 are joined to it. The met5 straps are fed at
both ends, on the west and east edges, where the chip's grid meets the block.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - accumulator update and peak compare
     - one smp_clk cycle, 24.25 ns after uncertainty
   * - pilot SRAM read to flop
     - half a core_clk cycle (5.556 ns) less the SRAM's clock-to-data, at most one
       buffer
   * - ``bin_*`` input
     - 11.111 - (7.9 + lag) - 0.334 = 2.877 ns - lag, with lag the neighbor's latency
       less the mean core_clk arrival, taken apart in section East-edge budget
   * - ``est_*`` output
     - 11.111 - 7.9 - 0.334 = 2.877 ns; held for the lag after the mean
   * - ``fft_*`` output
     - 11.111 - 5.5 - 0.334 = 5.277 ns; held for the lag after the mean
   * - ``fe_*`` input
     - 25.0 - 11.2 - 0.75 = 13.05 ns
   * - register port and scan
     - 60% of the period less uncertainty (21.1 ns at reg_clk)
   * - ``scan_en`` to scan-enable and clock-gate test pins in capture
     - from the scan_clk edge, its 16 ns input delay included: 38.2 ns to core_clk
       pins, within 16 + 2 x 11.111 = 38.222 ns, and 40.0 ns to smp_clk pins, within
       16 + 2 x 25.0 = 66 ns
   * - core_clk insertion and skew
     - at most 3.5 ns and 0.5 ns, OCC included
   * - smp_clk insertion and skew
     - at most 3.5 ns and 0.8 ns, OCC included
   * - static IR drop
     - 3% of 1.8 V (54 mV) per rail, with 8 mW per ring SRAM and 12 mW per pilot SRAM

At 12.121 ns, in releases 1.0 and 1.1, the bins had 3.86 ns - lag, the estimates
3.86 ns and the time samples 6.26 ns, and the ``scan_en`` bound to core_clk was 40 ns
within 40.24 ns. The east-edge delays are the neighbor's own logic and wire, so they stay
in nanoseconds, and every east-edge path has 0.980 ns less than in release 1.0
(11.757 ns of period less uncertainty against 10.777 ns).

The port delays count from the mean clock arrival at the block's registers. The FFT on
the east edge clocks its registers at 3.5 ns at ss, 1.91 ns at tt and 1.27 ns at ff
(section East-edge budget, The neighbor clock), so a bin leaves its flop, and an
output is taken, later than the mean by the lag. The SDC adds the lag to the bins'
``-max`` input delay, which may exceed the specification's 7.9 ns, and takes it as a
negative ``-min`` output delay of the ``est_*`` and ``fft_*`` outputs. A negative lag
counts as zero.

The lag is measured in each timing session from the mean arrival at that session's
corner, which it names by its cell library. The flow loads the slow and the fast
corner in one session and takes the slow lag for setup and the fast one for hold.
Before the tree the clocks are ideal, the FFT's tree is taken to match this block's,
and no lag is added.

The SRAMs have a typical Liberty view only, so every SRAM timing figure is an estimate
with a 10% derate.

Bounds and exceptions
~~~~~~~~~~~~~~~~~~~~~

Every bound and exception whose value or written reason uses the core_clk period is
derived from 11.111 ns. The crossings between the three functional domains are each
bounded by the shorter period of their two clocks, with clock latency ignored and hold
cut, so that Gray pointer bits and held words settle within one cycle of either side. In
capture mode they keep the same bounds, since clock groups would remove them.

.. list-table:: Bounds that follow the core_clk period
   :header-rows: 1

   * - Paths
     - Bound
     - Reason
     - Release 1.0 at ss, against 12.121 ns or 40 ns
   * - into core_clk from smp_clk, reg_clk and scan_clk (FIFO pointer and words,
       bridge, flags)
     - 11.111 ns
     - the core_clk period, the shorter of the two
     - worst bounded crossing 3.962 ns (FIFO word to the read half's output word),
       8.159 ns of slack; 7.149 ns against 11.111 ns
   * - out of core_clk to smp_clk, reg_clk and scan_clk (FIFO pointer, loop update,
       bridge, flags, error summary)
     - 11.111 ns
     - as above
     - no bounded path in func mode is worse than the 8.159 ns above
   * - reset pins, each to its domain
     - 11.111 ns
     - the shortest functional period
     - 10.626 ns of slack in func and 6.918 ns in shift and capture, so paths of 1.495
       and 5.203 ns, which leave 9.616 and 5.908 ns against 11.111 ns
   * - ``scan_en`` to core_clk pins in capture
     - 38.2 ns
     - inside 16 + 2 x 11.111 = 38.222 ns
     - 8.973 ns of slack against 40 ns, so 7.173 ns against 38.2 ns if the grade's
       path is as long

The ``scan_en`` bound counts from the scan_clk edge, so it holds the port's input delay
as well as the path to each pin. In capture each OCC passes its launch pulse no earlier
than three functional edges after its synchronizer samples the fall, and two periods
are counted from the fall reaching the synchronizer, which leaves the third edge for the
synchronizer's setup. A pin is therefore settled in time if the input delay and its path
are within 16 + 2 x 11.111 = 38.222 ns for core_clk (40.24 ns at 12.121 ns) and
16 + 2 x 25.0 = 66 ns for smp_clk. The core_clk bound is 38.2 ns. The smp_clk bound
stays at one scan_clk period, 40 ns.

The other bounds do not use the core_clk period and are unchanged: 25.0 ns between
smp_clk and the register domain, 37.037 ns between reg_clk and scan_clk in the flow's
constraints, and 40 ns for ``test_mode``, ``scan_in`` and ``scan_out``. The release 1.0
figures in the table come from its sign-off: the crossing figure from the run named in
section East-edge budget, the reset and ``scan_en`` figures as the integration guide
gives them (Galatia-SYNC integration, sections Resets and Test).

Three statements rest on these bounds. The error interrupts reach ``STATUS`` within
11.111 + 2 x 37.037 = 85.2 ns and ``reg_irq`` within 122.2 ns of the core edge, still
within three and four reg_clk cycles (interface, section Error interrupts). The core
domain's "in reset" flag is held 8 x 11.111 = 88.9 ns, still more than two reg_clk
periods (74.1 ns). The loop update reaches the smp domain in time, with 471 us left for
the FFT (section Data path timing).

East-edge budget
----------------

The bins, estimates and time samples are timed against the neighbor's delays, which do
not scale with the grade, so the east edge takes the whole 0.980 ns that the grade
removes from each path. This section takes release 1.0's signed-off port paths apart,
term by term at ss, tt and ff, and sets the grade's budget for each term.

The release 1.0 figures come from the sign-off of release 1.0 in the clean build of
commit 77d8b6e (Release 1.1 run record, section Sign-off of the pin-order version from
one commit). That build's release 1.0 database is byte for byte release 1.0's, so these
are its signed-off figures, and release 1.1 did not touch the port paths (its bin slack
is +0.496 ns at tt and +0.478 ns at ff). Sign-off's reports list the bin paths at tt
and ff. The ss bin path and the estimate and time-sample paths were reported again on
the same database, extraction and constraints, and each gave sign-off's slack to the
picosecond. The grade's columns are a budget: requirements, not results. The grade's
own figures are entered here from its trial layout and sign-off runs.

Bins
~~~~

The worst bin bit of release 1.0 is ``bin_index[9]`` at every corner. Its pin lies
636 um from its flop, and the path runs through a hold-fix delay cell and an input
buffer on three nets of about 230, 225 and 180 um. The wire's delay shows mostly as load
on the cells that drive it. The table gives each term as it is taken from the setup
slack, rounded to the picosecond. The capture flop's arrival against the mean is a
credit (negative) when the flop is later.

.. list-table:: Bin input path, setup (ns)
   :header-rows: 1

   * - Term
     - 1.0 ss
     - 1.0 tt
     - 1.0 ff
     - 2.0 ss
     - 2.0 tt
     - 2.0 ff
   * - period less setup uncertainty
     - 11.757
     - 11.757
     - 11.757
     - 10.777
     - 10.777
     - 10.777
   * - neighbor's input delay
     - 7.900
     - 7.900
     - 7.900
     - 7.900
     - 7.900
     - 7.900
   * - lag, the neighbor's latency less the mean core_clk arrival (1.0: 3.5 ns at
       every corner)
     - 0.429 (mean 3.071)
     - 1.828 (mean 1.672)
     - 2.391 (mean 1.109)
     - 0.28 (3.5, mean 3.22)
     - 0.15 (1.91, mean 1.76)
     - 0.10 (1.27, mean 1.17)
   * - reference register at the mean, late derate
     - 0.156
     - 0.084
     - 0.055
     - 0.159
     - 0.087
     - 0.058
   * - capture flop's arrival against the mean
     - -0.116 (3.187)
     - -0.068 (1.740)
     - -0.048 (1.157)
     - 0
     - 0
     - 0
   * - capture flop, early derate
     - 0.161
     - 0.088
     - 0.059
     - 0.159
     - 0.087
     - 0.058
   * - port net, from the specified buf_4 driver
     - 0.221
     - 0.199
     - 0.136
     - 0.06
     - 0.03
     - 0.02
   * - hold fix (dlygate4sd3_1)
     - 1.509
     - 0.785
     - 0.528
     - none
     - none
     - none
   * - input buffer (buf_2) and its net to the flop
     - 0.494
     - 0.280
     - 0.171
     - 0.42
     - 0.23
     - 0.15
   * - wire at the flop's D pin
     - 0.002
     - 0.001
     - 0.001
     - 0.02
     - 0.01
     - 0.01
   * - flop setup (sdfrtp_2)
     - 0.690 (fall)
     - 0.165 (rise)
     - 0.087 (rise)
     - 0.74
     - 0.34
     - 0.20
   * - setup slack
     - +0.312
     - +0.497
     - +0.478
     - at least +1.04
     - at least +1.94
     - at least +2.28
   * - the same path at 11.111 ns
     - -0.668
     - -0.483
     - -0.502
     -
     -
     -
   * - setup slack over the 45 bits
     - +0.312 to +1.633
     - +0.497 to +1.149
     - +0.478 to +0.925
     -
     -
     - within 0.03 of one another
   * - worst hold, func / shift
     -
     -
     - +0.165 / +0.109
     -
     -
     - shift at least +0.02

Release 1.0's worst bin path fails at 11.111 ns at every corner, and at ff no bin bit
passes: the best, ``bin_index[0]``, has +0.925 ns there, and 0.925 - 0.980 = -0.055 ns.
Delay cells sit on 38 of the 45 bin paths, and the pins lie 101 to 663 um from their
flops (median 144 um), against the 100 um of section Floorplan. The delay cells cost
up to 1.5 ns at ss and 0.5 ns at ff. The seven bits without one (``bin_index`` bits 0, 1, 2,
4, 5, 8 and 10) have +0.165 to +0.200 ns of hold at ff in func mode and +0.109 to
+0.144 ns in shift mode, so a bin path of their kind needs no delay cell for sign-off's
hold.

The grade's bin path is therefore an input buffer at the pin and a flop within 100 um
of it, with no delay cell. The budget takes the mean arrivals below, the flops at the
mean (no credit), release 1.0's flop setup on the slower (falling) edge, and a pin to
D delay of 0.18 ns at ff, scaled to the other corners by release 1.0's ratios of
mean arrivals (2.77 at ss, 1.51 at tt), which its pin-side buffers also follow.

The neighbor clock
~~~~~~~~~~~~~~~~~~

The port constraints take one model of the FFT/equalizer's clock at each corner and
use it for the setup and the hold of the bins, the estimates and the time samples
alike. Its registers are clocked 3.5 ns after the source at ss, as the requirements
give, and its tree is taken as built of the same cells as this block's, so at tt and
ff its latency falls in the ratio of this block's own tree means, 1 : 0.545 : 0.361
(sign-off of the grade's fourth attempt, means 3.262, 1.778 and 1.179 ns), rounded up
to 1.91 and 1.27 ns. The delays count from the block's mean core_clk arrival, and the
neighbor's lag behind that mean is added where it makes a check harder: to the bins'
setup delay and, as a negative hold delay, to the estimates and time samples. The
bins' hold delay stays 0 and the outputs' setup delays stay 7.9 and 5.5 ns, as the
specification's limits hold them.

.. list-table:: Neighbor latency and lag behind the block's mean (ns)
   :header-rows: 1

   * - Corner
     - Neighbor latency
     - Grade's mean core_clk arrival, budget
     - Lag
   * - ss
     - 3.5
     - about 3.22
     - about 0.28
   * - tt
     - 1.91
     - about 1.76
     - about 0.15
   * - ff
     - 1.27
     - about 1.17
     - about 0.10

Release 1.0's constraints kept the neighbor 3.5 ns late at every corner, which the
1.0 columns of the bin table show. With the grade's model the bins' window at ff,
11.111 - 7.9 - 0.334 - 0.10 - 0.05 = 2.73 ns less the flop's setup and hold and the
derates, no longer limits the tree. What the east edge now asks of the tree is the outputs' hold: an estimate or
time sample launched at the mean must stay at the pin until the neighbor's registers
take it, the lag later.

Clock requirements
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Grade requirement
   * - latest core_clk sink at ss
     - at most 3.5 ns, which bounds the mean at ss from above
   * - mean core_clk arrival at ff
     - near the neighbor's 1.27 ns, so that the outputs' hold of about 0.1 ns is met by
       their flop and buffer without delay cells, which would cost about three times
       their delay in setup at ss
   * - bins' hold at ff, shift mode
     - at least +0.02 ns: the bins' hold counts from the mean, which the lag never
       loosens, and shift mode adds the derate on scan_clk's feed, about 0.05 ns; each
       bin port buffer is a clkdlybuf4s25_1 for it
   * - bin flops' core_clk arrival against the mean
     - the group's mean within 0.02 ns of the core mean; the split between setup and
       hold is made by the data path, not by the clock

Estimates
~~~~~~~~~

The estimate outputs count from the mean at both ends: the reference register sets the
required time and the launch flop sits on the same tree. The mean therefore cancels in
their budget, and only the launch flop's arrival against the reference counts. Their
hold counts from the neighbor's registers, the lag after the mean (section The
neighbor clock), so a later mean leaves their setup as it is and takes the lag off
their hold. The worst estimate bit of release 1.0 is
``est_index[11]`` at every corner. Delay cells sit on 12 of the 45 estimate paths.

.. list-table:: Estimate output path, setup (ns)
   :header-rows: 1

   * - Term
     - 1.0 ss
     - 1.0 tt
     - 1.0 ff
     - 2.0 ss
     - 2.0 tt
     - 2.0 ff
   * - period less setup uncertainty, less the 7.9 ns output delay
     - 3.857
     - 3.857
     - 3.857
     - 2.877
     - 2.877
     - 2.877
   * - launch flop's clock against the reference, both late
     - 0.095
     - 0.033
     - 0.020
     - 0.10
     - 0.05
     - 0.03
   * - clock to output (sdfrtp_1)
     - 0.762
     - 0.374
     - 0.237
     - 0.76
     - 0.37
     - 0.24
   * - hold fix (dlygate4sd3_1)
     - 1.207
     - 0.583
     - 0.382
     - none
     - none
     - none
   * - output buffer (buf_2) and its net to the pin
     - 0.312
     - 0.154
     - 0.099
     - 0.31
     - 0.15
     - 0.10
   * - wire at the pin
     - 0.001
     - 0.001
     - 0.000
     - 0.01
     - 0.01
     - 0.01
   * - setup slack
     - +1.480
     - +2.713
     - +3.118
     - at least +1.69
     - at least +2.29
     - at least +2.49
   * - the same path at 11.111 ns
     - +0.500
     - +1.733
     - +2.138
     -
     -
     -
   * - setup slack over the 45 bits
     - +1.480 to +2.798
     - +2.713 to +3.357
     - +3.118 to +3.541
     -
     -
     -
   * - worst hold, func / shift
     -
     -
     - +0.222 / +0.230 (``est_q[15]``, no delay cell)
     -
     -
     - at least 0 without a delay cell

Release 1.0's estimate paths pass at 11.111 ns, the worst with +0.500 ns at ss, and
without the delay cell the same path has +1.707 ns. The estimate flops lie 23 to 160 um
from their pins. The grade keeps them within 100 um and puts no delay cell on them.

Time samples
~~~~~~~~~~~~

The time samples count from the mean in the same way, against 5.5 ns. The worst bit of
release 1.0 is ``fft_valid``, whose flop drives five loads, its pin's repeater among
them.

.. list-table:: Time-sample output path, setup (ns)
   :header-rows: 1

   * - Term
     - 1.0 ss
     - 1.0 tt
     - 1.0 ff
     - 2.0 ss
     - 2.0 tt
     - 2.0 ff
   * - period less setup uncertainty, less the 5.5 ns output delay
     - 6.257
     - 6.257
     - 6.257
     - 5.277
     - 5.277
     - 5.277
   * - launch flop's clock against the reference, both late
     - -0.059
     - -0.021
     - -0.011
     - 0.10
     - 0.05
     - 0.03
   * - clock to output (sdfrtp_2, five loads)
     - 0.913
     - 0.463
     - 0.295
     - 0.92
     - 0.47
     - 0.30
   * - repeater (buf_4)
     - 0.492
     - 0.260
     - 0.165
     - 0.50
     - 0.26
     - 0.17
   * - output buffer (buf_4)
     - 0.408
     - 0.211
     - 0.132
     - 0.41
     - 0.22
     - 0.14
   * - wire at the pin
     - 0.010
     - 0.007
     - 0.005
     - 0.01
     - 0.01
     - 0.01
   * - hold fix
     - none
     - none
     - none
     - none
     - none
     - none
   * - setup slack
     - +4.493
     - +5.337
     - +5.670
     - at least +3.33
     - at least +4.26
     - at least +4.62
   * - the same path at 11.111 ns
     - +3.513
     - +4.357
     - +4.690
     -
     -
     -
   * - setup slack over the 26 bits
     - +4.493 to +5.090
     - +5.337 to +5.653
     - +5.670 to +5.866
     -
     -
     -
   * - worst hold, func / shift
     -
     -
     - +0.304 / +0.312
     -
     -
     - at least 0 without a delay cell

The time samples keep more than 3 ns at 11.111 ns and set no requirement beyond the
budget above.

The trial layout reports the bins, estimates and time samples at ss, tt and ff, with
setup and with hold in func and shift mode, and the mean arrivals of core_clk and
scan_clk at each corner, and its figures are entered here beside release 1.0's.

Test
----

There are eight scan chains, each in one clock domain, with lengths within 10% inside
each domain. They are shared out by flop count: four core, three smp and one reg, to be
confirmed by the first synthesis. Flops are swapped to scan flops after the floorplan
and stitched by location with the project's own script. Synchronizer, ``reset_sync`` and
OCC flops are left off the chains, so that a first stage feeds only its second stage.
Clock gates are ``sky130_fd_sc_hd__sdlclkp`` behind ``clock_gate``, with the test enable on
``scan_en``. The spare flops (section Spare cells) are scan flops but stay off the
chains.

Spare cells
-----------

Releases 1.0 and 1.1 have no spare cells, so release 1.1's functional change reached
the base layers. The grade places spare cells, so that a later change can be made in
the metal layers alone.

.. list-table::
   :header-rows: 1

   * - Item
     - Specification
   * - group
     - about ten cells in one row: a scan flop with asynchronous reset, NAND2 and NOR2
       gates, inverters, a 2:1 mux, an XOR2, a buffer, and the tie cell that holds the
       group's inputs
   * - share
     - about 1% of the standard-cell area
   * - spacing
     - one group per 150 to 200 um, spread over the placed logic of each clock domain
       and placed in its rows, not in a macro channel
   * - inputs
     - tied through the group's tie cell: active-low resets and sets high, every other
       input low, the flop's clock, scan enable and scan data included
   * - outputs
     - left open
   * - names
     - every spare cell's name begins with ``spare_``
   * - scan
     - the flops stay scan flops, on no chain, so that a later change can stitch them
       in; the own scan check counts cells named ``spare_*`` apart from its rule that
       every scan flop is on a chain, and reports them
   * - report
     - each group's place and nearest clock domain, and the share of the cell area

Timing repair must neither size nor remove the spare gates and tie cells. A spare flop's
clock pin is tied low, so the flop is no sink of any clock tree and does not enter the
mean arrival that the port delays count from.
