Floorplan of the 90 MHz grade
=============================

Release 1.0 placed both pilot stores at the top of the east column with a 100 um
channel between them and the east pins below the column. The pilot estimator and
the interpolator then sat below the lower store, between it and the pins, and the
pilot rotation's nets ran round the lower store. The first round of its change
had to repair the slew of those nets, and the route afterwards gave back most of
the slack that the second round had sized for.

The grade's floorplan puts the pilot stores flush with the east core edge at the
south end of the block, one above and one below a gap of 880.66 um. The lower store
(``u_store1``, mirrored) sits 41.78 um above the core bottom, and the upper store
(``u_store0``, rotated by 180 degrees) 880.66 um above it. Both read ports face the
gap, with their read control on the west edge. All 118 east pins sit in the gap, in
release 1.0's order and pitch, 321.64 um further south (``doc/pin_moves.inc``,
written by ``make pin-moves``). The ring column, the outline, the layers, the pin
edges and the scan chain targets are unchanged.

After global placement, ``flow/post_global_place.tcl`` moves each bin and estimate
port flop, with the port buffer between it and its pin, to the pin's row against
the east core edge (180 cells in the first full pass). Global placement otherwise
drew these flops up to 460 um in toward their logic.

Checks
------

``scripts/check_floorplan.tcl`` gained four rules for the gap:

- at least 90% of the core_clk path cells (registers clocked from the core_clk
  port and the gates between such registers) lie between the pilot stores,
- at most 20 of those cells lie inside a macro after global placement,
- no core_clk connection between path cells needs a detour round a macro (both
  L-shaped routes from driver to load enter a macro, 10 um inside its edge),
- every bin and estimate port flop lies within 100 um of its pin, with only
  buffers between them.

On the first full pass's global placement (main line 3bc2935) every rule of the
check passes::

   check_floorplan: pass  pilot gap 880.66 um (860 to 900)
   check_floorplan: pass  east pins in the pilot gap (0 groups outside: )
   check_floorplan: pass  31810 of 33446 core_clk path cells (95.1%) between the pilot stores (at least 90%)
   check_floorplan: pass  2 core_clk path cells inside a macro after global placement (at most 20)
   check_floorplan: pass  no core_clk connection runs round a macro (0 found: )
   check_floorplan: pass  90 port flops behind the 90 bin_* and est_* pins, 0 over 100 um from the pin or behind logic:
   check_floorplan: all checks passed

The same check on release 1.1's global placement (rebuilt by ``make release-1.1``
from commit 77d8b6e) fails six rules, among them the detours of the pilot
rotation that release 1.0 repaired::

   check_floorplan: FAIL  lower pilot store 1545.98 um above the core bottom (41.4 to 48.3)
   check_floorplan: FAIL  pilot gap 100.96 um (860 to 900)
   check_floorplan: FAIL  east pins in the pilot gap (4 groups outside: bin core est fft)
   check_floorplan: FAIL  983 of 33112 core_clk path cells (3.0%) between the pilot stores (at least 90%)
   check_floorplan: FAIL  no core_clk connection runs round a macro (139 found: u_pilot_estimator/u_rotate/net8548 ...)
   check_floorplan: FAIL  90 port flops behind the 90 bin_* and est_* pins, 62 over 100 um from the pin or behind logic: ...

Supplies
--------

The grid and the outline did not change, so the feed points of both supplies at
the met5 strap ends stay those of the sign-off configuration's ``[power]`` table.
``make power-sources`` on the grade's floorplan wrote 184 VDD and 186 VSS points
and found every line of it in the configuration.

What the floorplan leaves
-------------------------

- The first round of the change put one or two repeaters on each of 13 nets of
  the lower store's wrapper (``u_store1``) and the upper store's (``u_store0``),
  routed 600 to 1,200 um, some of them through the south channel below the lower
  store (``eco_slew`` stage log of the first full pass). Which of the store's
  ports these nets serve was not traced.
- The placed picture (``runs/grade-placed.png``) shows the derotator (cyan)
  wrapped round an empty area west of the pilot gap. It holds no logic, only the
  routes between the ring column and the pilot logic.
