OCC pulses on the final netlist
===============================

Each OCC passes its functional clock in functional mode, scan_clk in shift, and
exactly two functional pulses, the launch and the capture, each time scan_en falls
in test mode. ``scripts/occ_pulse_sim.sh`` shows this on the RTL at unit delay.
``scripts/occ_netlist_sim.sh`` repeats the test on the scan-inserted final netlist
with the routed delays at ss and ff. The figures below come from the final database
of the third full pass (flow commit 0495617, base variant,
``build/flow/results/sky130hd/galatia_sync/base``). You run it with::

   scripts/occ_netlist_sim.sh build/flow/results/sky130hd/galatia_sync/base build/flow

``make signoff`` runs the same script on its final folder as the own check
``occ_netlist``. The passing run below was made through that ``run_check`` line of
``scripts/signoff_all.sh`` alone, not in a whole ``make signoff``.

Method
------

For each corner, ``flow/write_sdf.tcl`` reads ``6_final.odb`` with that corner's
Liberty only (``sky130_fd_sc_hd__ss_100C_1v60`` or ``sky130_fd_sc_hd__ff_n40C_1v95``,
with the flow's SRAM view for that corner from ``build/flow/views``, which rests on
the kit's typical view) and ``6_final.spef``. It writes the SDF before any
constraint is read, so the delays carry no derate and the input ports switch
ideally. It also writes the netlist of the database without tap and fill cells
(61,049 instances) and picks the watched pins. Icarus Verilog 13 simulates that whole netlist with the timing models of
``sky130_fd_sc_hd.v`` (the models with specify blocks, ``FUNCTIONAL`` not defined)
and the kit's behavioral SRAM model, which is not stubbed. The slow corner takes the
SDF's late delays and the fast corner its early ones. Every domain is held in reset
and the data inputs stay low, since only the clocks are watched.

.. list-table:: Watched pins
   :header-rows: 1

   * - Name
     - Pin
     - Choice
   * - core root
     - ``u_occ_core/u_mux/u_cell/X``
     - output of the core_clk OCC
   * - core sink
     - ``u_pilot_estimator/read_select_pipe[1]$_DFF_PN0_/CLK``
     - latest of 3,026 core_clk register clock pins
   * - smp root
     - ``u_occ_smp/u_mux/u_cell/X``
     - output of the smp_clk OCC
   * - smp sink
     - ``u_sample_ring/captured[1][5]$_DFFE_PP_/CLK``
     - latest of 2,461 smp_clk register clock pins
   * - reg root
     - ``u_reg_clk_mux/u_cell/X``
     - register-port clock mux

The script picks the sink with the latest rising arrival among the registers that
no clock gate stands before, because the units' own gates stay closed while their
domains are held in reset. The same two pins are latest at both corners.

The testbench (``tests/occ_netlist_tb.sv``) first runs 2 us of functional mode and
learns the high and low phase at each watched pin. It then holds test mode to these
rules:

.. list-table:: Checks
   :header-rows: 1

   * - Check
     - Rule
   * - Functional clock
     - one rising edge at each pin per rising edge at the port, every phase within 45% to 55% of the period
   * - Delays
     - rising delay from the port to each pin equal to the timer's arrival within 10 ps
   * - Pulse count
     - exactly two rising edges at each OCC pin per capture, one period apart within 5 ps
   * - Pulse phases
     - both high phases, and the low phase between them, within 5 ps of the functional phases at the same pin
   * - No runt
     - no high or low phase at any pin, in capture or shift, shorter than the functional one less 5 ps
   * - Between captures
     - while scan_en is high, one rising edge at each pin per rising edge of scan_clk, checked at every falling edge of scan_clk
   * - Annotation
     - every OCC and register-port mux cell annotated, and no SDF entry left unmatched

The capture pulses pass the same arcs as the functional clock (gate CLK to GCLK,
mux A0 to X, the tree's buffers), so their phases can differ from the functional
ones only by rounding, and 5 ps is the simulator's 1 ps step with margin. The 10 ps
on the delays covers the rounding of the SDF (0.1 ps) and of the simulator (1 ps)
over the longest watched path, seven cells and their wires. The duty-cycle bound of
45% to 55% is the usual one for a clock tree, and it keeps a broken tree from
passing on phases learned from itself.

The capture sweep drops scan_en at 32 phases of core_clk and smp_clk, in two
rounds that each place reg_clk at 16 phases. That gives 64 captures per corner, two
per functional phase, against 512 on the RTL (32 by 16), to keep each corner to a
few minutes. Every sixteenth of each clock's period is hit both when scan_en falls
and when it rises.

Annotation
----------

Icarus finds every SDF instance by walking all modules of its scope, which on the
flat netlist takes about 20 ms a lookup. Given the cell entries of the slow SDF
alone, it annotated 42,495 cells in 14 min 31 s and then stopped at the first SRAM
cell, whose bus pins (``dout0[0]``) its parser rejects. Given the whole SDF, wires
included, it had not finished annotating after 9 minutes. ``flow/write_sdf.tcl``
therefore keeps the delays of the clock network only: both OCCs and the
register-port mux with every cell that drives them back to ports and registers,
every buffer, inverter and clock gate of the three trees, the two watched sink
registers, and the wires into all of these. The remaining cells run at the models'
zero delays. None of them lies on a path to a watched pin. The enables of the units'
own clock gates are among them.

.. list-table:: What the simulator annotated (same at both corners)
   :header-rows: 1

   * - Figure
     - Count
   * - Instances in the netlist
     - 61,049
   * - Cells in the SDF
     - 59,386
   * - Cells annotated
     - 1,082
   * - Wires annotated
     - 1,127 of 141,686
   * - OCC and register-port mux cells, all annotated
     - 26
   * - SDF entries left unmatched
     - 0
   * - Timing-check entries ignored (``TIMINGCHECK not supported``)
     - 17

Icarus runs no timing check, so setup, hold and width at the cells are left to
sign-off. The simulated delays agree with the timer on every watched pin:

.. list-table:: Rising delay from the port (ns)
   :header-rows: 1

   * - Pin
     - ss simulated
     - ss timer
     - ff simulated
     - ff timer
   * - core root
     - 0.586
     - 0.585
     - 0.197
     - 0.197
   * - core sink
     - 2.886
     - 2.885
     - 1.195
     - 1.194
   * - smp root
     - 0.533
     - 0.534
     - 0.176
     - 0.176
   * - smp sink
     - 3.198
     - 3.198
     - 1.331
     - 1.332
   * - reg root
     - 0.220
     - 0.220
     - 0.082
     - 0.082

The clock report gives 3.007 ns at ss for the core sink. It drives the ports with a
buf_4 as the constraints do, while this SDF is written without constraints.

Results
-------

Both corners pass, in 406 s on a loaded machine::

   signoff_all: occ_netlist
   OCC NETLIST PASS: 64 captures, two pulses each at the functional period and phases
   occ_netlist: slow: 1082 of 59386 SDF cells annotated (61049 instances in the netlist), 1127 wires, 0 unmatched
   occ_netlist: slow corner done in 184 s
   occ_netlist: fast corner done in 222 s
   OCC NETLIST PASS: slow and fast corners
   occ_netlist      pass

.. list-table:: Functional phases at the watched pins, high / low (ns)
   :header-rows: 1

   * - Pin
     - Half period
     - ss
     - ff
   * - core root
     - 6.061
     - 6.344 / 5.778
     - 6.138 / 5.984
   * - core sink
     - 6.061
     - 6.122 / 6.000
     - 6.065 / 6.057
   * - smp root
     - 12.500
     - 12.791 / 12.209
     - 12.579 / 12.421
   * - smp sink
     - 12.500
     - 12.608 / 12.392
     - 12.590 / 12.410
   * - reg root
     - 18.518
     - 18.821 / 18.217
     - 18.585 / 18.453

The OCC mux stretches the high phase by 0.28 ns at ss, since its A0 to X fall is
slower than its rise, and the tree takes most of that back by the sink. In every
capture at both corners the two pulses at each OCC pin matched these phases within
5 ps.

Failing runs
------------

The script was run on edited copies of the same netlist (third argument, a sed
expression applied after the netlist is written), with the same code as the passing
run. Each run failed with ``OCC NETLIST FAIL`` and exit status 1:

.. list-table::
   :header-rows: 1

   * - Edit
     - Result
   * - core gate test enable on the mux select, as in DR-7 (``.SCE(net14)`` to ``.SCE(\u_occ_core/_1_ )``)
     - ``core root high phase of 0.835 ns, functional 6.344 ns``, ``core sink high phase of 0.613 ns``, ``core root: 3 rising edges in capture 0/0``; 188 errors in 64 captures at ss, 217 at ff
   * - capture term dropped from the core gate enable (``.B(\u_occ_core/capture )`` to ``.B(1'b0)``)
     - ``core root: 1 rising edges in capture 0/0``, at root and sink in every capture; 128 errors in 64 captures at each corner
   * - capture flop renamed (``\u_occ_core/capture$_DFF_P_`` to ``\u_occ_core/capture_flop``)
     - ``OCC NETLIST PASS: 64 captures``, then ``controller cell u_occ_core/capture_flop has no annotated delay`` and 10 SDF entries unmatched at each corner

The first two edits also leave one SDF wire unmatched (``Could not find
intermodpath!``), which fails the run by itself. The DR-7 edit gives its runt only
where scan_en falls in a high phase of core_clk, so it fails some captures and
passes others. At ff its shortest phase at the root is a high phase of 3.985 ns. The renamed flop shows the annotation check alone: the pulses are
right, since that flop's delay does not shape them, and the run fails on the
unannotated OCC cell.

Sign-off beside it
------------------

The sign-off run of the third full pass (``build/signoff/full``) times capture mode
at ss, tt and ff. The timer infers no clock-gating check there, and sign-off lists
no gating item in any mode, because both OCC gates are integrated clock-gating cells
(``sdlclkp_4``) whose GATE pin carries setup and hold checks of its own:

.. list-table:: Capture mode, from ``timing/capture/*/sta.tsv`` (ns)
   :header-rows: 1

   * - Check
     - ss
     - ff
   * - setup at ``u_occ_core/u_gate/u_cell/GATE`` (from ``launch``)
     - 9.441
     - 11.100
   * - hold at ``u_occ_core/u_gate/u_cell/GATE`` (from ``capture``)
     - 1.134
     - 0.328
   * - setup at ``u_occ_smp/u_gate/u_cell/GATE``
     - 21.986
     - 23.608
   * - hold at ``u_occ_smp/u_gate/u_cell/GATE``
     - 1.108
     - 0.320
   * - pulse-width slack, worst pin (``u_pilot_estimator/u_store1/u_sram/clk0``)
     - 4.864
     - 5.012
   * - pulse-width slack, core sink
     - 4.918
     - 5.611
   * - pulse-width slack, smp sink
     - 11.620
     - 12.210

Sign-off's items ``pulse_width/capture/*`` pass at ss, tt and ff (4.864, 4.949 and
5.012 ns). The timer checks the waveform that the constraints define, propagated
through the tree, and does not model the gate and the mux switching, which the
simulation does. The simulation in turn checks no setup, hold or width at a cell.

Not run
-------

The tt corner was not simulated. Only the two latest ungated sinks are watched, so a
fault confined to another branch of a tree, or behind a unit's clock gate, is not
seen here. The eco variant's database was not simulated, since the sign-off run of
this pass read the base variant. What the registers load on the two pulses is not
checked, only the clocks. A whole ``make signoff`` with this check has not been run.

Shared bench code
-----------------

The two OCC testbenches and the scan shift testbench share their common code
through two include files in ``tests/``. ``occ_clocks.svh`` holds what both OCC
benches use: the clock periods, the functional clock generators and scan_clk, the
reset and scan input ties, the failure count, the tester's rule for ``scan_en``,
entry into test mode, the restart of the clocks before each capture, the capture
window with its phase bins, the two-pulse check and the bin report.
``galatia_sync_dut.svh`` instantiates the block with its data inputs idle and takes
the clocks, resets and test pins from signals that each bench declares. Each bench
keeps its own watched pins, phase checks, sweep and verdict line. The only script
change is ``-I tests`` on the scan shift compile.

Every bench was run on the final database of the fourth full pass, eco variant
(``results/sky130hd/galatia_sync/eco/6_final.odb`` in that pass's flow folder), once
with the code of commit fbe45f9 and once with the shared files (commit 40add37).
In the commands, ``$flow`` is that flow folder and ``$final`` its eco results::

   BUILD_DIR=$scratch/occ_pulse scripts/occ_pulse_sim.sh
   BUILD_DIR=$scratch/occ_netlist scripts/occ_netlist_sim.sh $final $flow
   BUILD_DIR=$scratch/scan_shift FLOW_RESULTS=$flow/results/sky130hd/galatia_sync/base \
     FLOW_VIEWS=$flow/views scripts/scan_shift_sim.sh $final/6_final.odb $flow/scan_chains.rpt

The output of each bench was the same before and after, line for line, apart from
the scratch paths, the source line of ``$finish`` and the run times. Each run ended
at the same simulated time (391.72 us, 51.28 us per corner, 65.4 us).

.. list-table:: Results before and after, fourth full pass, eco variant
   :header-rows: 1

   * - Bench
     - Result lines, the same at fbe45f9 and 40add37
   * - OCC pulses on the RTL
     - ``OCC PULSE PASS: 512 captures, two pulses each at the functional period``, 16 of 16 phase bins hit for core, smp and reg at both scan_en edges
   * - OCC pulses on the final netlist, ss
     - ``OCC NETLIST PASS: 64 captures, two pulses each at the functional period and phases``, ``1174 of 59893 SDF cells annotated (61463 instances in the netlist), 1218 wires, 0 unmatched``, ``29 controller cells, all annotated: yes``
   * - OCC pulses on the final netlist, ff
     - the same three lines as at ss
   * - Scan shift
     - ``SCAN CHECK PASS: 8 chains of 5623 flops``, ``SCAN SHIFT PASS: 8 chains, 5623 flops, 7417 bits compared``

The netlist bench watched ``u_pilot_estimator/store0_captured[17]$_DFF_P_`` as the
core sink at ss and ``store1_captured[8]`` at ff, with
``u_sample_ring/captured[0][23]$_DFFE_PP_`` as the smp sink at both corners. Its
corners took 146 s and 161 s after the change and 158 s and 138 s before it.

Each bench was then run with the shared files on a broken input, kept outside the
repository. Every run failed with exit status 1:

.. list-table:: Failing inputs with the shared files
   :header-rows: 1

   * - Bench and input
     - Result
   * - Netlist bench, core gate test enable moved to the mux select as in DR-7, third argument ``'s|\.SCE(net14)|.SCE(\\u_occ_core/_1_ )|'``
     - ``core root: 3 rising edges in capture 16/0``, ``core root low for 42.142 ns between pulses, functional 5.776 ns``, ``OCC NETLIST FAIL: 188 errors in 64 captures`` at ss; ``core root high phase of 3.847 ns, functional 6.137 ns``, 224 errors at ff; two SDF entries unmatched at each corner
   * - RTL bench, copy of ``rtl/occ.sv`` with the gate's test enable on ``scan_en`` (``scripts/occ_pulse_sim.sh rtl/occ.sv COPY``)
     - ``core clk_out high phase of 5.686 ns, shorter than 6.061 ns``, ``smp: 3 rising edges in capture 0/0``, ``OCC PULSE FAIL: 1536 errors in 512 captures``
   * - RTL bench, copy of ``rtl/occ.sv`` whose pulse window holds the launch cycle alone
     - ``core: 1 rising edges in capture 0/0``, ``OCC PULSE FAIL: 1024 errors in 512 captures``
   * - Scan bench, copy of the written netlist with the scan input of link 85 of chain 7 (``u_reg_port/far_wdata[0][1]$_DFFE_PP_``) tied to 1'b0, given in place of the database
     - ``chain 7, 170 flops, 1460 bits out, 701 wrong``, ``SCAN SHIFT FAIL: 701 of 7417 bits wrong``, and from the chain check ``chain 7 reaches no scan_out after 85 flops``

The DR-7 edit also leaves the wire into the edited pin unannotated, which fails the
netlist script by itself, but the bench's own verdict fails as well. The tt corner
was not simulated, and the four-state reset bench, which shares none of these
files, was not run again.

Shared script of the RTL simulations
------------------------------------

The OCC pulse and four-state reset scripts shared all but their names, verdict
words and bench; both now source ``scripts/rtl_cell_sim.sh``, which prepares the
SRAM model, compiles the RTL with the kit's cell models at unit delay (now with
``-I tests`` for both) and reads the verdict. Each was run with the scripts as
committed with this section, on the RTL of the frozen commit, and once on a
broken copy of one RTL file kept outside the repository:

.. list-table:: RTL simulations with the shared script
   :header-rows: 1

   * - Run
     - Result
   * - ``scripts/occ_pulse_sim.sh``
     - ``OCC PULSE PASS: 512 captures, two pulses each at the functional period``, 16 of 16 phase bins at both scan_en edges for core, smp and reg; exit 0
   * - ``scripts/occ_pulse_sim.sh rtl/occ.sv COPY``, the pulse window holding the launch cycle alone
     - ``core: 1 rising edges in capture 0/0`` and the same for smp; exit 1
   * - ``scripts/reset_xcheck_sim.sh``
     - ``RESET XCHECK PASS: no unknown control output after reset, 22720 samples, 9228 estimates``; exit 0
   * - ``scripts/reset_xcheck_sim.sh rtl/derotator.sv COPY``, the derotator's ``trim`` without its reset value
     - ``FAIL at 100.000 ns: trim unknown`` onwards, ``RESET XCHECK FAIL: 36378 errors``; exit 1
