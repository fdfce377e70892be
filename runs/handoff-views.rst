Hand-off views
==============

``make views`` writes the views that chip integration takes from the final layout
into ``build/flow/handoff``. It reads the variant that the sign-off configuration names
as final (``final`` under ``[vars]``, the eco variant for the grade), and every view is
made again when ``6_final.odb`` or its script changes. Each OpenROAD session runs on one
thread with its log in ``handoff/work``, so ``make -j 4 views`` uses four threads at
most. ``scripts/check_views.py`` then compares the pins of every view, and the target
fails with it.

.. list-table:: Views
   :header-rows: 1

   * - View
     - File
     - How it is made
   * - layout
     - ``galatia_sync.gds``
     - a copy of the flow's ``6_final.gds``
   * - abstract
     - ``galatia_sync.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, its cover replaced (below)
   * - netlist
     - ``galatia_sync.v``
     - ``write_verilog`` without fill and tap cells, antenna diodes kept
   * - netlist with supplies
     - ``galatia_sync_pg.v``
     - ``write_verilog -include_pwr_gnd`` with every cell, for LVS at the top
   * - parasitics
     - ``galatia_sync_ss_100C_1v60.spef``, ``_tt_025C_1v80``, ``_ff_n40C_1v95``
     - ``extract_parasitics`` with the PDK's max, nom and min rules
       (``rules.openrcx.sky130A.*.calibre``), paired with ss, tt and ff as sign-off pairs them
   * - constraints
     - ``galatia_sync_func.sdc``, ``_shift``, ``_capture``
     - the mode's file read on the final database at all three corners with the tree
       built, then ``write_sdc``
   * - timing models
     - ``galatia_sync_ss_100C_1v60.lib``, ``_tt_025C_1v80``, ``_ff_n40C_1v95``
     - ``write_timing_model`` in func mode, one corner a session

Run on the third full pass
--------------------------

The views were made from the database of the third full pass (flow 0495617,
``results/sky130hd/galatia_sync/base`` of the main build, read in place) with the
constraints of commit f285f00, which are those of 0495617. ``FLOW_BUILD`` pointed at a
folder of its own and ``HANDOFF_RESULTS`` at that database, so nothing was written into
the main build. From an empty folder ``make -j 4 views`` took 3 min 50 s (10 min of CPU):
abstract, netlists and the three extractions 37 s, the three constraint sessions
1 min 55 s (most of it reading three SPEF files and measuring the clock arrivals), the
models 1 min 5 s and the check 20 s. An earlier run of the same sessions took 5 min 45 s
on a busier machine. A second ``make views`` found nothing to do, and
``make -n -W 6_final.odb views`` lists every session again. The check ended with::

   check_views: LEF VDD: 185 ports of 368 shapes on met5
   check_views: LEF VSS: 187 ports of 372 shapes on met5
   check_views: LEF obstructions: 764 rectangles on li1, met1, met2, met3, met4, met5
   check_views: netlist .../galatia_sync.v: 242 ports, without supply pins, 61049 instances
   check_views: SPEF .../galatia_sync_ss_100C_1v60.spef: 242 ports, 61049 instances
   check_views: GDS .../galatia_sync.gds: 614 labels of 244 names, extent 1825.740 x 2547.880 um
   VIEWS CHECK PASS: 242 signal pins and VDD, VSS agree in the LEF, 2 netlists, 3 timing models, 3 SPEF and the GDS labels

Abstract
--------

``write_abstract_lef -bloat_occupied_layers`` covers every occupied layer with one
rectangle, the block's own pins included. OpenROAD's detailed router then finds no
access to a pin under the cover (DRT-0073), and ``check_views.py`` counts 982 pin shapes
under it. ``flow/handoff_abstract.tcl`` writes the cover itself: the die on li1 to met5,
with each pin shape cut out together with one routing pitch around it. A wire can
reach such a gap only through the pin's own opening at the die edge, so only the pin's
net has a use for it.

.. list-table:: Abstract (third full pass)
   :header-rows: 1

   * - Figure
     - ``write_abstract_lef``
     - ``make views``
   * - cover
     - one rectangle a layer, li1 to met5 and both wells, up to y = 2538.00 um
     - 764 rectangles on li1 to met5, the whole die
   * - pin shapes under the cover
     - 982
     - 0

Every supply shape is on met5 at the west or east edge. VDD has 185 ports: the 184 feed
pins of ``flow/pdn_pins.tcl`` (10 by 1.6 um at each strap end, the 184 VDD feed points of
the sign-off configuration) and one port of the grid generator, a 1.6 um square at each
strap end (``-extend_to_boundary``), which lies inside the feed pins. VSS has 186 feed
pins and the same extra port. Signal pins are on met2 (south edge, 97) and met3 (east and
west edges, 145).

Netlist and parasitics
----------------------

The flow's own ``6_final.v`` leaves out antenna diodes, 1,518 of them, while the
extraction connects their pins. Read in STA with that netlist, the SPEF gave 7,021
warnings of nets and instances not found. The hand-off netlist keeps the diodes, and the
check compares every instance that a SPEF connects with the netlist without supply
pins (on ``6_final.v`` it fails with the 1,518 diodes). The platform ships one set of
extraction rules (``6_final.spef``), so the hand-off extraction uses the PDK's rules per
corner, as sign-off does. Each SPEF holds 59,628 nets.

Constraints
-----------

Each mode's file sources its neighbours and the installed sign-off command's
``at_mean_arrival``, so it reads only where that command is installed. The flat file is
what ``write_sdc`` gives after reading it on the final database, with numbers and
``-reference_pin`` registers in place of the procedures. The register for each clock is
the one nearest the mean clock arrival at ss, tt and ff together, while sign-off picks
one at each corner. ``write_sdc`` names every loaded library in the SRAM derate, so the
script writes ``*/sky130_sram_2kbyte_1rw1r_32x512_8`` once instead. A session names its
corners slow, typical and fast, as the flow does, because a constraint may ask for the
slow one by name.

Read back in OpenSTA on ``galatia_sync.v`` with the ss SPEF, each flat file gave no
warning about a name and the same ``check_setup -verbose`` report as the mode's own file
read the same way (the three reset inputs without an input delay, and 5,681 register
clock pins counted as reached by several clocks in both). Worst setup slack was
+0.603 ns in func and capture and +7.053 ns in shift, the figures of the third pass's
sign-off at ss.

Timing models
-------------

Each corner's model is written in a session that loads that corner alone, since with
several corners loaded a fast model gets the slow clock-to-output. The model reads the
flat func file without any ``set_driving_cell``. ``write_timing_model`` counts a port's
driving cell into its arcs, and a clock port's into every arc of its clock, while the top
drives the model's pin capacitance with its own cells. Measured at tt in separate
sessions on the same database:

.. list-table:: Driving cells in the model (tt, buf_4 as in the constraints)
   :header-rows: 1

   * - Driving cell kept on
     - Hold requirements
     - Setup requirements
     - Clock to output
   * - the four clock ports
     - 38 to 45 ps higher
     - 38 to 45 ps lower
     - up to 45 ps later
   * - the 125 data inputs
     - 17 to 264 ps lower (41 ps mean, 264 ps on ``fe_valid``)
     - 16 to 264 ps higher
     - unchanged

A clock-to-output that is too late hides hold at the registers that the block drives, and
a hold requirement that is too low hides it at the block's inputs, so neither driving
cell is kept, and the inputs are at ideal slew in the models. ``write_timing_model`` sets the constraints' derates aside (a model written
after ``unset_timing_derate`` was identical), so no arc carries the 5% derate or the
SRAM's 10%. The SRAM has a typical view only, which stands for it at every corner, so
every arc through an SRAM is an estimate, as the file header says. ``VDD`` and ``VSS``,
which the model lists as data inputs, are turned into ``pg_pin`` groups with a
``voltage_map`` at the corner's voltage.

.. list-table:: Models (third full pass, ``make views``; clock to output at 10 fF)
   :header-rows: 1

   * - Figure
     - ss
     - tt
     - ff
   * - core_clk insertion, latest (ns)
     - 3.051
     - 1.728
     - 1.127
   * - smp_clk insertion, latest (ns)
     - 3.520
     - 2.026
     - 1.339
   * - worst hold requirement, core_clk inputs (ns)
     - 1.171 (``bin_i[14]``)
     - 0.705
     - 0.463
   * - worst hold requirement, smp_clk inputs (ns)
     - 2.617 (``fe_valid``)
     - 1.476
     - 0.983
   * - worst clock to output, core_clk (ns)
     - 4.959 (``fft_start``)
     - 2.643
     - 1.701

Pin check
---------

``scripts/check_views.py`` reads the LEF, both netlists, the three models, the three
SPEF files and the GDS (through KLayout's Python module, so it runs with ``$PYTHON_EXE``).
Names and directions must agree wherever a view has them, the supplies must be supply
pins in the LEF and the models and absent from the netlist without supplies, each GDS
label must lie in a LEF pin shape of its name on its layer, and each LEF port must hold
such a label. Supply shapes must be on met5 at the west or east edge, met1 to met4 must
be covered, and no cover may overlap a pin. A view that cannot be read fails the check.
It was run on damaged copies of the views above:

.. list-table:: Check on damaged views
   :header-rows: 1

   * - Damage
     - Result
   * - ``reg_irq`` renamed ``reg_int`` in a copy of the LEF
     - ``VIEWS CHECK FAIL: 18 problems``, both names reported for each of the nine other
       views; ``make views`` stopped and removed ``check_views.txt``
   * - ``fe_valid`` turned to an output in the LEF
     - ``directions that differ from the LEF: fe_valid input/output`` in the netlist and
       the model
   * - the stock abstract of ``write_abstract_lef``
     - ``LEF obstructions over pins``
   * - the flow's ``6_final.v`` as the netlist
     - ``instances missing from the netlist without supply pins: ANTENNA_1, ... and 1508 more``
   * - a model with VDD and VSS as data inputs
     - ``pins missing from the LEF: VDD, VSS``

Not done
--------

No chip top has read the abstract or the models, so pin access at a top and the models'
use in timing there are untried. The abstract carries no antenna values, so a top's
antenna check cannot see the block's gates. There are models for func only, their checks
are scalar and their inputs at ideal slew. The netlist with supplies was not compared
with the GDS by LVS. The difference between the flat files' reference registers and
sign-off's at each corner was not measured. ``make views`` was not run in the main build
folder. The views are those of a layout that is not signed off (the third full pass
ended with ``SIGNOFF FAIL``).

Release 2.0
-----------

``make -j 3 views`` ran on the build of the grade's fourth attempt (run a4, a fresh
clone of 7ab2c4a) after its sign-off, from 18:35 to 18:39, and read the eco
variant's ``6_final.odb``. It wrote the GDS, the LEF, both netlists, SPEF at ss, tt
and ff, the SDC of func, shift and capture, and the func Liberty at each corner, and
ended ``VIEWS CHECK PASS: 242 signal pins and VDD, VSS agree in the LEF, 2
netlists, 3 timing models, 3 SPEF and the GDS labels``.
