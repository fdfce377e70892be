RTL register match
==================

Sign-off's rtl check failed on the second full pass: 1,611 of 5,595 registers'
next states differed from the RTL (1,538 unmatched, 73 differing, 17 undecided),
with 392 RTL and 302 netlist registers left without a partner. The bench passed on
both netlists and equiv proved the final netlist equal to the synthesized one, so
the netlist was not suspected of a logic fault.

Cause
-----

read_slang turns every unpacked array into a memory. In the hierarchical synthesis
Yosys's ``memory_share`` and ``opt_mem_widen`` then pack the CORDIC stage arrays
(``x_q``, ``y_q``, ``z_q`` of both ``cordic_rotate`` instances) and the
interpolator's ``high_*``, ``low_*`` and ``product_*`` arrays into wide words, and
``memory_map`` names each flop by the wide word. In ``1_2_yosys.v`` the flop
``x_q[1][0]$_DFF_P_`` feeds ``g_iteration[8].x_in[0]``, which is the RTL's
``x_q[8][0]``, and ``high_i[0][33..47]`` hold the RTL's ``high_i[1][9..23]``.

The check pairs registers by name, so it compared stage 1 of the RTL with stage 8 of
the netlist. That accounts for 46 of the 73 differing registers, and 295 of the 302
netlist registers without a partner lie in the widened arrays. The 1,538 unmatched
points are their fan-out. The FSM pass is not involved, and the flop count (5,693)
is the same before and after the flow.

Change
------

Mapping each memory to flops as soon as the design is elaborated, ahead of
``memory_share`` and ``opt_mem_widen``, keeps one flop per RTL bit with the RTL's
index. In ``flow/synth.tcl``::

    # Map memories word by word
    proc hierarchy {args} {
      yosys hierarchy {*}$args
      if {![info exists ::memories_mapped]} {
        yosys memory_collect
        yosys memory_map
        set ::memories_mapped 1
      }
    }

This change was run on a working copy of commit 41bef5c in its own build folder.
It is not in the flow of the third pass, whose layout was started from the
placement of 4be33a2 before the cause was known, since it needs a rebuild from
synthesis (about four hours to sign-off).

Results
-------

.. list-table::
   :header-rows: 1

   * - Run (``signoff run --only``)
     - Database read as final
     - Result
     - Time
   * - rtl, second full pass
     - routed
     - 1,611 of 5,595 differ (1,538 unmatched, 73 differ, 17 undecided)
     - 2,344 s
   * - rtl, with the change
     - synthesized (no scan)
     - registers pass, 5,956 of 5,960 proved, 4 on random runs with no difference
     - 620 s
   * - rtl, with the change
     - floorplan (scan flops swapped in)
     - as above
     - 705 s
   * - rtl, with the change
     - placed (chains stitched, repaired)
     - 928 of 5,888 differ (908 unmatched, 20 differ, 192 undecided), 75 RTL and 7 netlist registers without a partner
     - 884 s
   * - equiv, with the change
     - placed, against the new synthesized netlist
     - pass, 6 of 6
     - 38 s

With the change, synthesis gave 54,724 cells (54,421 before) and 394,301 um2
(392,035), and the placement's slow-corner setup slack was +1.309 ns (+0.980).

Open
----

On the placed database 20 registers of the frame timer still differ: ``first``,
``first_pending``, ``mark``, ``next_body[3..17]``, ``next_seq`` and ``next_symbol``,
every register whose next state depends on ``hit``. The same group differed on the
second pass. The frame timer's 317 cells on the floorplan database match the
synthesized netlist pin for pin apart from the scan flops, and equiv proves the
placed netlist equal to the synthesized one, which rtl proves equal to the RTL. The
cause of these points, and of the 75 RTL registers that lose their partner between
floorplan and placement, was not found. Placement renames the Q nets of buffered
flops (``next_body[3]`` drives ``net7144``), but about 433 of the 582 flops so
renamed are still proved, so that is not shown to be the trigger. Neither the
routed database nor gatesim was run with the change.
