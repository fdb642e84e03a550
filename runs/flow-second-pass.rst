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

Detailed route
==============

The router ran alone on the machine at 14 threads (``make detail-route``,
``ROUTE_THREADS=14``) and reached no marker at its seventh iteration, after
89 minutes, with a peak of 33.0 GB::

    iteration  markers  minutes
    0          23,671   25.9
    1           2,759   31.9
    2           1,744   19.8
    3              59    7.5
    4               1    1.8
    5               1    0.0
    6               0    2.0

The first iteration left 13% fewer markers than in the first pass (27,143),
M2 still carrying most of them (6,165 end-of-line keep-out, 1,860 shorts). The
route has 655,269 um of wire and 822,458 vias, and no antenna violation. On
the flow's own extraction the routed database had setup -24.5 ps at SS on four
core_clk endpoints and hold +0.3 ps at FF in func, and hold -32.6 ps at FF in
shift.

ECO rounds
==========

The first ECO round, as first written, repaired on extracted parasitics with
hold buffers and resizing, removed the wires of the 262 nets whose cells or
pins had changed, and routed incrementally. The router did not keep the other
nets' wires: it read guides for every net, assigned tracks for all of them
and counted 1,602,892 markers at 60% of its first iteration, at 40 GB of
memory, when it was stopped. Nothing of it was kept.

The rounds now swap threshold-voltage flavours only (``flow/eco.tcl``). The
kit's three flavours of a cell differ only in their implant layers, so a swap
changes no wire and no pin. The first whole sign-off run of this layout (run
signoff-second-pass-extracted) found 6,425 corner-spacing markers in the
routing check and 20,813 V1 enclosure markers in the sampled DRC windows,
where the router had ended with none. The ECO session had written its
database after extracting parasitics, and the extraction rewrites the
router's wires: ``drt::check_drc`` on one 100 x 20 um box counted 98 markers on
the routed database, 64,019 on the same database after
``extract_parasitics`` alone, and 64,019 on the ECO output. The ECO session
now only chooses the swaps and writes them to a list, and
``flow/eco_apply.tcl`` makes them on the unextracted database in a session of
its own, as the finish stage already wrote its database ahead of extraction. A shift round runs first, then a func round, whose
setup repair may take back a shift swap that func cannot afford:

.. list-table::
   :header-rows: 1

   * - round
     - before
     - after
     - swaps
   * - shift (hold at FF, cells with 30 ps of setup to spare go one flavour slower)
     - hold -32.6 ps
     - hold -29.5 ps
     - 60
   * - func (setup at SS, failing paths' cells go one flavour faster, then hold)
     - setup -24.5 ps, hold +0.3 ps
     - setup +1.6 ps, hold +0.3 ps
     - 13

Two shift paths still fail at FF on the flow's extraction: scan_in[14] into
``u_sync_ram5.write_data_held[69]`` (-29.5 ps) and scan_in[1] into
``u_pilot_delay.stage[0][30]`` (-5.3 ps). Each is a port buffer and a wire into
the first flop of a chain whose clock arrives 77 ps after the mean arrival that
the input delay counts from (327.5 against 250.2 ps for scan_in[14]); a slower
flavour cannot make up that much, and
the hold buffers that could need a route that the ECO stage cannot yet make.

After finish (fill, netlist and extraction, ``results/final_summary.txt``)::

    setup core_clk ss 1.6 ps
    setup eq_clk ss 142.6 ps
    setup apb_clk ss 221.0 ps
    hold all ff 0.3 ps
    standard cells 79190, 11704.7 um2 without taps, fill and macros
