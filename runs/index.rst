Runs
====

Each row is one flow run, with its record. The function checks have records of
their own: mutants (survivors and their tests). Setup slack is the worst at the slow
corner (ss, 1.60 V, 100 C) and hold the worst at the fast corner (ff, 1.95 V,
-40 C), both with ideal clocks and placement parasitics, read by
``flow/timing.tcl`` with ``constraints/flow.sdc``. The SRAM timing rests on the
kit's typical view with a 10% derate, so every figure that involves an SRAM is an
estimate. Cell area is the synthesized area without macros. From the clock tree
on, clocks are propagated and the parasitics are the stage's own: placement after
the tree, global routes after global routing, and sign-off's extraction for a
routed run, where setup and hold are sign-off's worst in the func mode (setup at
ss, hold at any corner). DRC is the router's marker count.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - Delay script everywhere
     - global placement
     - +1.558
     - 0.000
     - +0.108
     - not routed
     - not routed
     - 476,774
     - synthesis-mapping
   * - Area script everywhere
     - global placement
     - -2.575
     - -268.938
     - +0.108
     - not routed
     - not routed
     - 436,407
     - synthesis-mapping
   * - Area script with full adders
     - global placement
     - -3.666
     - -227.480
     - +0.125
     - not routed
     - not routed
     - 416,170
     - synthesis-mapping
   * - Yosys's own ABC script
     - global placement
     - -11.093
     - -1308.742
     - +0.134
     - not routed
     - not routed
     - 387,773
     - synthesis-mapping
   * - Split mapping, RTL before 3fa5dff
     - global placement
     - -0.522
     - -1.534
     - +0.114
     - not routed
     - not routed
     - 465,260
     - synthesis-mapping
   * - Split mapping, 3fa5dff, pilot stores R0 and MX
     - detailed placement
     - -0.202
     - -0.508
     - +0.107
     - not routed
     - not routed
     - 458,216
     - pilot-read-port
   * - Split mapping, 3fa5dff, pilot stores R180 and MY
     - detailed placement
     - -0.057
     - -0.084
     - +0.097
     - not routed
     - not routed
     - 458,216
     - first-placement
   * - TAPS = 2, split mapping with the pilot estimator for delay, e270925
     - detailed placement
     - +0.832
     - 0.000
     - +0.089
     - not routed
     - not routed
     - 392,141
     - placement-taps2
   * - TAPS = 2, columns below a north channel, 4be33a2
     - detailed placement
     - +0.980
     - 0.000
     - +0.094
     - not routed
     - not routed
     - 392,035
     - placement-taps2
   * - First back end pass, build/backend_r3, clock tree
     - clock tree
     - -0.136
     - -4.692
     - -0.115
     - not routed
     - not routed
     - 392,141
     - first-full-pass
   * - First back end pass, build/backend_r3, global routes
     - global routing
     - -0.001
     - -0.001
     - -0.112
     - 2
     - not routed
     - 392,141
     - grt-top-edge
   * - First back end pass, build/backend_r3, routed
     - GDS
     - +0.489
     - 0.000
     - -0.121
     - 2
     - 0
     - 392,141
     - first-full-pass
   * - Second pass, 4be33a2 RTL, cd24021 flow, clock tree
     - clock tree
     - +0.266
     - 0.000
     - +0.150
     - not routed
     - not routed
     - 392,035
     - second-full-pass
   * - Second pass, global routes
     - global routing
     - +0.157
     - 0.000
     - +0.146
     - 0 (first route)
     - not routed
     - 392,035
     - second-full-pass
   * - Second pass, routed, sign-off
     - GDS
     - +0.460
     - 0.000
     - +0.070
     - 0 (first route)
     - 0
     - 392,035
     - second-full-pass
   * - Run from an empty build folder, 41bef5c
     - GDS
     - +0.460
     - 0.000
     - +0.133
     - 0 (first route)
     - 0
     - 392,035
     - third-full-pass
   * - Third pass, rebuilt clock trees, clock tree
     - clock tree
     - +0.814
     - 0.000
     - +0.150
     - not routed
     - not routed
     - 392,035
     - third-full-pass
   * - Third pass, global routes
     - global routing
     - +0.059
     - 0.000
     - +0.142
     - 0 (first route)
     - not routed
     - 392,035
     - third-full-pass
   * - Third pass, routed, sign-off
     - GDS
     - +0.603
     - 0.000
     - +0.125
     - 0 (first route)
     - 0
     - 392,035
     - third-full-pass
   * - Third pass database, constraints against the modes
     - GDS
     - +0.420
     - 0.000
     - +0.125
     - 0 (first route)
     - 0
     - 392,035
     - constraints-modes
   * - Third pass database, hand-off views, flat func constraints read back at ss
     - hand-off views
     - +0.603
     - 0.000
     - not timed at ff
     - 0 (first route)
     - 0
     - 392,035
     - handoff-views
   * - Bench time, bench of ab28200 on the RTL of 4be33a2
     - RTL simulation
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - bench-time
   * - Third pass database, engineering change with the fixed detailed route
     - GDS (eco variant)
     - not run
     - not run
     - not run
     - not reported (incremental)
     - 0
     - 392,035
     - eco-route
   * - Third pass, OCC pulses on the final netlist at ss and ff
     - GDS
     - not run
     - not run
     - not run
     - 0 (first route)
     - 0
     - 392,035
     - occ-netlist
   * - Fourth pass, read capture cells fixed through global placement (experiment, working-tree synthesis and constraints of that hour)
     - Placement
     - +0.020
     - 0
     - +0.078
     - not run
     - not run
     - 394,226
     - fourth-full-pass
   * - Fourth pass, read capture cells moved after global placement (experiment, working-tree synthesis and constraints of that hour)
     - Placement
     - +1.325
     - 0
     - +0.104
     - not run
     - not run
     - 394,226
     - fourth-full-pass
   * - Fourth full pass
     - Clock tree
     - +0.337
     - 0
     - +0.150
     - not run
     - not run
     - 394,226
     - fourth-full-pass
   * - Fourth full pass
     - Global routing
     - -0.009
     - -0.009
     - +0.151
     - 0
     - not run
     - 394,226
     - fourth-full-pass
   * - Fourth full pass, sign-off of the engineering change
     - GDS (eco variant)
     - -0.104
     - -0.159
     - +0.061
     - 0
     - 0
     - 394,226
     - fourth-full-pass
   * - Sixth full pass
     - Clock tree
     - +0.340
     - 0
     - +0.150
     - not run
     - not run
     - see runs/signoff.csv
     - sixth-full-pass
   * - Sixth full pass
     - Global routing
     - +0.066
     - 0
     - +0.145
     - 0
     - not run
     - see runs/signoff.csv
     - sixth-full-pass
   * - Sixth full pass, sign-off of the engineering change
     - GDS (eco variant)
     - -0.088
     - -0.149
     - +0.065
     - 0
     - 0
     - 495,174 (sign-off's figure)
     - sixth-full-pass
   * - Seventh pass, two-round change run 3 on the sixth pass's base
     - GDS (eco variant)
     - +0.071
     - 0
     - -0.003 (shift, ff)
     - 0
     - 0
     - 497,391 (sign-off's figure)
     - eco-slew
   * - Eighth pass, two-round change run 4 (second round again)
     - GDS (eco variant)
     - +0.008
     - 0
     - +0.058
     - 0
     - 0
     - 497,465 (sign-off's figure)
     - eco-slew
   * - Release 1.0, ``make signoff`` from a clean checkout of a2de82e
     - GDS (eco variant)
     - +0.008
     - 0
     - +0.058
     - 0
     - 0
     - 497,465 (sign-off's figure)
     - release-1.0
   * - Release 1.1 change, first version (ID decode nor4b_1), on release 1.0's final database
     - GDS (error_irq variant)
     - +0.008
     - 0
     - +0.102
     - 0
     - 0
     - 4.9803e+05 (sign-off's figure, rounded)
     - error-irq
   * - Release 1.1 change, second version (nor4b_4), clean clone of c4c2d2a brought to fa65fe9
     - GDS (error_irq variant)
     - +0.008
     - 0
     - +0.102
     - 0
     - 0
     - 498,045 (sign-off's figure)
     - error-irq
   * - Release 1.1, one ``make signoff`` from a clean checkout of 8fe7e9d (release 1.0 rebuilt and signed off first)
     - GDS (error_irq variant)
     - +0.008
     - 0
     - +0.102
     - 0
     - 0
     - 498,045 (sign-off's figure)
     - error-irq
   * - Release 1.1, ID decode pins in the order reg_addr[0..2], one ``make signoff`` from a clean checkout of 77d8b6e (release 1.0 rebuilt and signed off first)
     - GDS (error_irq variant)
     - +0.008
     - 0
     - +0.102
     - 0
     - 0
     - 498,045 (sign-off's figure)
     - error-irq
   * - Grade trial: release 1.1 RTL, release 1.0 floorplan, 11.111 ns
     - placement
     - +0.664
     - 0.000
     - +0.086
     - not routed
     - not routed
     - -
     - grade-rtl-retiming
   * - Grade first full pass (3bc2935): retimed RTL, grade floorplan, spare cells
     - placement
     - +1.474
     - 0.000
     - +0.076
     - not routed
     - not routed
     - 403,404
     - grade-first-pass
   * - Grade first full pass (3bc2935)
     - GDS (eco variant), sign-off
     - -0.036 (bins at ff); +0.764 at ss
     - -1.001 (ff)
     - -0.065
     - 0
     - 0
     - 510,640 (sign-off's figure)
     - grade-first-pass
   * - Grade second pass (649ddbe): region-tap tree, slowed bin buffers
     - placement
     - +1.451
     - 0.000
     - +0.138
     - not routed
     - not routed
     - 403,404
     - grade-clock-tree
   * - Grade second pass (649ddbe)
     - GDS (eco variant), sign-off
     - -0.054 (bins at ff)
     - -1.73 (ff)
     - -0.036 (shift)
     - 0
     - 0
     - 516,710 (sign-off's figure)
     - grade-clock-tree
   * - Grade third attempt, run a3 (bd5cfcb): names apart, no pads on port leaves, scan_clk means matched
     - GDS (eco variant), sign-off
     - +0.003 (bins at ff); +0.906 at ss
     - 0.000
     - +0.055 (func); -0.013 (shift, ff)
     - 0
     - 0
     - 516,264 (sign-off's figure)
     - grade-third-attempt
   * - Grade third attempt, run a3b (f05eea2, 7 threads): flops in the driver swap
     - GDS (eco variant), sign-off
     - +0.007 (bins at ff); +0.919 at ss
     - 0.000
     - +0.052 (func); -0.017 (shift, ff)
     - 0
     - 0
     - 516,165 (sign-off's figure)
     - grade-third-attempt
   * - Grade fourth attempt, run a4 (7ab2c4a): mean 1.21 ns at ff, clkdlybuf4s25_1 bin buffers, repeated driver swap
     - GDS (eco variant), sign-off: SIGNOFF PASS
     - +0.042 (bins at ff); +1.004 at ss
     - 0.000
     - +0.078 (func); +0.018 (shift, ff)
     - 0
     - 0
     - 517,347 (sign-off's figure)
     - grade-fourth-attempt
   * - Repairs pilot p1 (e2ddfd0): old RTL, neighbor clock per corner, smp repeaters every 600 um
     - GDS (eco variant), sign-off; own clock report failed
     - +0.493 (estimates at ss)
     - 0.000
     - +0.062 (shift, ff)
     - 0
     - 0
     - 513,628 (spare report)
     - grade-repairs
   * - Repairs run f1 (6535362): four RTL faults mended, feeds beside the SRAMs
     - GDS (eco variant), sign-off: SIGNOFF FAIL, shift hold
     - +0.782 at ss
     - 0.000
     - -0.013 (shift, ff, bins)
     - 0
     - 0
     - 522,876 (sign-off's figure)
     - grade-repairs
   * - Repairs run f1 at e99d6e6: bin port buffers clkdlybuf4s50_1 in the closure change
     - GDS (eco variant), sign-off: SIGNOFF PASS, release PASS
     - +0.696 (bins at ss)
     - 0.000
     - +0.094 (capture, ff)
     - 0
     - 0
     - 522,876 (sign-off's figure)
     - grade-repairs
