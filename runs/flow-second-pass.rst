========================================
Second pass: placement to detailed route
========================================

The flow at commit c2ddf3f, from the global placement of the first pass
(``4_1_global.odb``, unchanged) through placement, the clock trees, repair and
global route, then the detailed route to the router's own end. Each change
answers a miss of the first whole pass (run signoff-first-pass).

Placement
=========

``flow/place.tcl`` now buffers scan_clk at its port (one SLVT BUFx4f) and
gives every tied pin a tie cell of its own (``repair_tie_fanout``): 393 TIEHI
and 38 TIELO cells, where synthesis had left one of each for the whole block.

Clock trees
===========

The register files' clock pins had led the register mean by about 45 ps after
extraction with a target of 35 ps. The target is now 25 ps, and a pin still
early by more than half a buffer's delay after the feed search gets a second
buffer in series beside its macro (eight pins). From ``flow/cts.tcl``'s own
report, at SS with placement estimates:

.. list-table::
   :header-rows: 1

   * - sinks
     - first pass
     - this pass
   * - core_clk registers, min / max / mean
     - 290.1 / 347.8 / 319.5 ps
     - 290.1 / 345.6 / 318.5 ps
   * - register files, earliest pin
     - 273.4 ps (lead 42.3 ps)
     - 284.8 ps (lead 30.9 ps)
   * - sync banks, latest pin
     - 343.0 ps
     - 343.0 ps
   * - every core_clk sink, spread
     - 74.4 ps
     - 60.8 ps

The sync banks still lag the register mean by 14 to 27 ps; no register-tree
net within 50 um of them arrives earlier. The eq_clk root took eight delay
buffers, as before. Repair in func at SS, TT and FF inserted 5,635 hold
buffers (setup core_clk +10.5 ps, eq_clk +27.0 ps at SS; hold +5.2 ps at FF),
and hold repair in shift 569 more.

Global route
============

In the first pass's detailed route, M2 carried 9,794 of the 27,143 markers
of the first iteration (end-of-line keep-out beside cell pins, and shorts)
while M5 and M7 were under 10% in use. Two global routes of the same clock-tree
database were run side by side, with the first pass's 15% reserve
on every layer, and with M2's reserve raised to 35%:

.. list-table::
   :header-rows: 1

   * - figure
     - 15% on M2 to M7
     - 35% on M2, 15% above
   * - overflow
     - 0
     - 0
   * - M2 demand (use)
     - 285,711 (30.0%)
     - 247,938 (35.2% of the smaller capacity)
   * - M4 / M6 demand
     - 174,298 / 224,352
     - 199,269 / 235,603
   * - wire length
     - 801,757 um
     - 803,192 um
   * - after repair: setup core_clk / eq_clk, SS
     - +2.6 / +66.6 ps
     - +2.6 / +89.7 ps
   * - after repair: hold, FF
     - +5.9 ps
     - +4.1 ps
   * - standard cells
     - 79,165
     - 79,190

The second was taken (``flow/global_route.tcl``): the same timing, no
overflow, and 13% less demand on M2.
