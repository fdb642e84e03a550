================
Flow, sixth pass
================

The sixth pass rebuilt the layout from global route to the finished database
in a clean clone of commit 69e5760, by ``make final``. It carried two changes
against the fifth pass: a fanout bound in global route's electrical repair
(commit 46b9dc2), and the ECO and final-report sessions reading the
extraction once for each corner (commit 69e5760). The fanout bound made the
slew worse, so no views were built and the whole sign-off run was not made;
a sign-off run of the slack, electrical and clock checks alone judged the
layout (below).

The stages up to the clock trees (synthesis, floorplan, power grid,
placement, trees, func repair and shift hold, up to ``5_cts.odb``) were taken
from the fifth pass's build of commit 1090704: their inputs are the same
files in content at 69e5760 (``git diff 1090704 69e5760`` touches only
``flow/global_route.tcl``, ``flow/eco.tcl``, ``flow/finish.tcl``, the
released views and the records). Those databases, logs and reports were
copied into the new build folder, the clone's files were dated before them,
and ``flow/global_route.tcl`` after them, so that make redid global route and
every stage after it. Their figures are the fifth pass's
(``runs/flow-fifth-pass.rst``).

Cause from the fifth pass: a slew miss at FF
============================================

Run signoff-fifth-pass read 9 load pins of net3699 over the 0.32 ns slew limit
at FF, the worst at 0.3229 ns. The net is a select of sync bank 7's read-data
multiplexer: one BUFx10 driving 89 NAND2 and OAI21 inputs, all within a box
of 9.1 x 13.0 um. The routed database shows how the wire made the slew:

.. list-table::
   :header-rows: 1

   * - reading
     - net3699
   * - global-route guide
     - M1 to M3 only
   * - routed wire
     - 82.1 um: M2 35.4, M3 43.3, M4 3.5 um
   * - vias
     - 255 (90 V1, 156 V2, 9 V3)
   * - resistance from driver to the nine worst pins (sign-off's extraction)
     - 2.29 to 2.40 kohm, median over the loads 1.33 kohm
   * - global-route estimate at the far pins, SS / TT / FF
     - 121 to 143 / 109 to 135 / 156 to 172 ps
   * - extraction at the far pins, FF
     - 323 to 326 ps

The router chained the 89 pins through M2 and M3 jogs, so the far pins hang
at the end of a long resistive string. Global route joins pins on its
coarse grid of routing cells, so the estimate drawn from it sees little of
the wire between 89 pins packed into a few of those cells, and it read half
the slew. No
slew margin on that estimate would have caught this net, so the repair now
bounds fanout at 64 loads instead. On the fifth pass's routed database, read
at FF on the flow's extraction of the same layout, the net over 64 loads
after net3699 read 243 ps; nets of 17 to 64 loads read at most 258 ps; the
worst net of all after net3699 read 273 ps with 2 loads on a long wire. In
the fifth pass's global-route database, 21 signal nets had more than 64
loads.

Cause from the fifth pass: the ECO's view of FF
===============================================

The func ECO's slew round had listed net3699's far pins at 313 ps, under the
limit it searches at (304 ps is 95% of it) by a wide margin at FF, where
sign-off read 323 ps. The ECO session defines three corners and read its
extraction once. A session on the fifth pass's shift-ECO database with the
same extraction read these pins as follows:

.. list-table::
   :header-rows: 1

   * - extraction read
     - SS
     - TT
     - FF
   * - once, for three corners (the ECO as it was)
     - 313.1 ps
     - 289.7 ps
     - 63.7 ps, the driver's own output slew
   * - once for each corner
     - 313.1 ps
     - 309.6 ps
     - 325.9 ps
   * - FF alone, one read
     - 
     - 
     - 325.9 ps

Read once, the fast corner got no wire at all, so every ECO round judged FF
hold and slew without the routed parasitics. With one read for each corner,
the func ECO round on the fifth pass's database read setup +20.8 ps and hold
+5.1 ps, the figures that sign-off gave that layout, where it had read hold
+3.4 ps before. The final stage's summary report reads its extraction the
same way now; it only reports.

Stages
======

Summaries from ``report_stage`` (setup at SS, hold at FF; global-route
estimates), against the fifth pass's:

.. list-table::
   :header-rows: 1

   * - stage
     - setup core_clk / eq_clk
     - hold, FF
     - standard cells
     - fifth pass
   * - global route
     - +20.4 / +248.7 ps (apb_clk +212.6 ps)
     - +10.0 ps
     - 78,218
     - +21.6 / +248.7 ps, +10.0 ps, 78,196 cells

Global route's electrical repair found 102 slew, 21 fanout and 1 capacitance
violations and inserted 237 buffers in 123 nets (the fifth pass: 215 buffers
in 102 nets, with the same slew and capacitance counts). Its setup repair
started from -30.8 ps against its 20 ps margin and reached +20.4 ps with 24
buffers and 31 resized cells; its hold repair inserted 855 buffers, as on
the fifth pass. The first global route had no overflow (729,246 um of wire).

Detailed route converged to no router marker in 71 minutes at 14 threads
(peak 31.8 GB; markers 20,773, 2,157, 1,170, 18, 10, 10 and 0 after its seven
iterations), with 591,863 um of wire and 776,843 vias.

The ECO rounds now read FF with its wire. The shift round started at
+1.0 ps of shift hold on the flow's view (the fifth pass's round, blind at
FF, started at -4.4 ps), swapped 28 cells one flavour slower and ended at
-0.2 ps, on the scan_enable paths that sign-off holds by case analysis. The
func round read setup +14.4 ps and hold +5.0 ps, needed no setup or hold
swap, and its slew round moved 17 drivers one flavour faster; 1,168 pins
stayed over its 304 ps search limit, the fanout buffers' loads among them,
whose BUFx2 drivers have no faster flavour. Setup went from +20.4 ps at
global route to +14.4 ps on the routed extraction, a loss of 6.0 ps (0.8 ps
on the fifth pass). The finished layout has 78,218 standard cells
(11,440.5 um2 without taps, fill and macros).

Outcome: the fanout buffers
===========================

The repair split each net over 64 loads with one BUFx2_ASAP7_75t_L that took
64 of the loads, chosen over the whole cluster, and left the rest on the
original driver. On the routed extraction (the ECO's slew report, worst over
the three corners), 21 nets had pins over 304 ps, 19 of them the BUFx2's:

.. list-table::
   :header-rows: 1

   * - net (driver)
     - loads
     - box of its pins
     - worst load slew
   * - net13802 (fanout13819, BUFx2 SLVT), the 64 loads split off net3699
     - 64
     - 9.1 x 13.0 um
     - 464.3 ps
   * - net13803 (fanout13820, BUFx2 SLVT)
     - 64
     - 12.2 x 8.4 um
     - 437.0 ps
   * - net13822 (fanout13839, BUFx2 SLVT)
     - 64
     - 10.0 x 17.6 um
     - 391.6 ps
   * - 16 more fanout nets
     - 64 each
     - 3.6 to 19.5 um across
     - 308.4 to 376.9 ps
   * - net4640 (place4640, BUFx3 SLVT)
     - 2
     - 123.3 x 3.5 um
     - 327.8 ps
   * - _005132_ (the flop u_sync_ram3.read_data[54], SDFHx1 SLVT)
     - 4
     - 60.5 x 5.1 um
     - 322.1 ps

The repair, which judges slew on the global-route estimate with its 20%
margin, left the BUFx2 as they were. That estimate was not read on these
nets; on net3699 it had read half the routed slew. The two other nets are
long wires; on the fifth pass net4640 read 260 ps at FF on its own
extraction.

Sign-off's slack, electrical and clock checks, run on the finished database
at commit 69e5760 (``signoff run signoff/lammergeier_sfe.toml --only
slack,electrical,clocks --out build/signoff/probe -j 6``), read::

    OPEN  electrical   11 of 13 items passed, 259 s
            fail slew/func/SS: 366 pins over; worst _099141_/A2 0.4081 ns (at most 0.32), _099156_/A2 0.408 ns (at most 0.32)
            fail slew/shift/SS: 366 pins over; worst _099141_/A2 0.4081 ns (at most 0.32), _099156_/A2 0.408 ns (at most 0.32)
    PASS  slack        42 of 42 items passed, 261 s
    PASS  clocks       16 of 16 items passed, 611 s

The slew at TT and FF passed (worst 0.3157 and 0.2779 ns, both at
_099141_/A2, a load of net13802), so the fanout bound moved the miss from 9
pins at FF to 366 pins at SS. Slack: setup +14.4 ps at SS; hold, func, at
SS / TT / FF +19.4 / +11.0 / +5.0 ps; hold, shift, +8.5 / +4.8 / +5.0 ps. Commit d579a79 sizes each BUFx2 that the
fanout repair inserts to a BUFx10, the size that drove net3699's 89 loads,
and runs the repair again for the drivers that now see its input.

CI time
=======

The landing before this pass ran ``.ci/run`` on the CI machine in 1,761 s
(29.4 minutes), against the 20 that CI aims at; timing-driven global
placement was about 15 minutes of the flow branch (``runs/flow-fourth-pass.rst``,
CI time). None of CI's checks reads the placement's timing: the flow checks
read the constraints, macros and supplies, the floorplan check the outline,
pins, macros and chains, and the early sign-off run the constraints and taps
with ideal clocks. ``make test`` therefore places without timing drive
(``flow/global_place_plain.tcl``, the flow's own stage with -timing_driven
taken out of the call), chosen by ``FLOW_GPL_TIMING_DRIVEN=0``. The setting
is kept in ``build/flow/gpl_timing_driven``, which changes only when the
setting does, so a build folder that switches redoes placement and all
after it.

Run in an empty build folder of the commit that makes the change, at four
threads beside this pass's global route, with the flow checks and the early
sign-off run one after the other (``make flow-ci early
FLOW_GPL_TIMING_DRIVEN=0 FLOW_THREADS=4``), the flow branch took 21.2
minutes: synthesis 4.5, floorplan and power grid 0.2, global placement 2.2,
placement 2.8, the func, shift and floorplan checks 6.6 one after the other,
and the early sign-off run 4.3, which passed its 4 checks (SIGNOFF PARTIAL,
as an early run must end). In ``make test`` the checks and the early run go
side by side beside the bench. The CI machine's time with the change was not
measured here.
