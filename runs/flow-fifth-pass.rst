================
Flow, fifth pass
================

The fifth pass rebuilds the layout from synthesis to GDS and views in a clean
clone of commit 1090704 in an empty build folder, by ``make final`` and
``make -j 6 views FLOW_THREADS=2``. It carries two changes against the
fourth pass's layout: the lockup-latch rule of global route (commit a7f9d59,
tried there only at global route) and the macro clock feeds below. Synthesis,
floorplan and placement are unchanged from the fourth pass.

Cause from the fourth pass: core_clk skew at SS
===============================================

Run signoff-fourth-pass read core_clk's skew over every sink at SS as 86.6 ps
(own check, limit 80 ps), with the registers alone at 77.5 ps; the latest
sink was sync bank 4's clock pin at 325.7 ps, 9.2 ps after the latest
register. Each macro clock pin gets a BUFx4f of its own beside the pin, fed
from a register-tree net near it (``flow/clock.tcl``). The fourth pass's
tree-stage database (``5_1_tree.odb``, read again on placement estimates at
SS) shows where bank 4's late arrival came from:

.. list-table::
   :header-rows: 1

   * - pin
     - feed
     - feed driver's output
     - macro buffer's input / output
     - clock pin
   * - sync bank 4
     - clknet_leaf_225 (a leaf net, 24 loads)
     - 293.6 ps
     - 301.9 / 347.8 ps
     - 351.6 ps
   * - sync bank 5
     - clknet_6_54 (a net that drives leaf buffers)
     - 267.4 ps
     - 278.5 / 326.4 ps
     - 329.9 ps
   * - sync bank 0
     - clknet_6_20
     - 269.9 ps
     - 274.1 / 321.2 ps
     - 325.0 ps

The feed search took every net of the register tree within 50 um of the pin,
leaves included. Bank 4's pin, at (177.4, 148.6) um on the north edge, has no
net above the leaves within 50 um (the nearest, clknet_6_55, lies 57.3 um
away), so the search took a leaf net, which puts one more tree stage and that
leaf's register load ahead of the macro's buffer. Its neighbours, fed from
the level above the leaves, came 20 to 28 ps after the registers' mean at
the tree stage and within the registers' spread at sign-off.

The same reading shows that the macro's BUFx4f takes 44 to 54 ps at SS from
its input to a macro clock pin (about 25 fF with the pin), where the feed
search starts from an assumed 18 ps. The search's rounds measure each pin's
arrival and move the feed by what is still missing, so the register files
end within 4 ps of their target or get a second buffer; the constant only
sets the first guess, and was left as it is, since a larger one would also
raise the second buffer's threshold and move five register-file pins about
40 ps earlier.

Change
======

A leaf net is no longer a feed. Where no other register-tree net lies within
50 um of a macro clock pin, the search reaches 80 um, but only among the nets
that drive leaf buffers, the level that feeds the neighbouring banks
(commits aa2d5c7, 1090704). It was tried at the tree stage on the fourth
pass's placement (``4_place.odb``, same thread count), before the clean
clone was started:

.. list-table::
   :header-rows: 1

   * - tree stage, placement estimates, SS
     - bank 4 clock pin
     - other macro pins
     - core_clk registers (min / max / mean)
   * - fourth pass
     - 351.6 ps (leaf feed)
     - as listed in its log
     - 265.1 / 334.1 / 305.0 ps
   * - every tree level admitted within 80 um (aa2d5c7)
     - 236.7 ps (a level-1 net 79 um away, then a second buffer)
     - banks 5 and 7 also moved to level-4 nets, bank 6 later (331.6 ps)
     - core_clk mean 308.8 ps
   * - only nets that drive leaf buffers beyond 50 um (1090704)
     - 328.7 ps (clknet_6_51, 75.9 um away)
     - unchanged
     - 265.1 / 334.1 / 305.0 ps

With every level admitted, the feed rounds hung bank 4 on a net near the
root, whose long stub delayed a whole branch of registers, and the pin came
28 ps before the earliest register. With the second rule bank 4 arrives
beside its neighbours, 5.4 ps before the latest register at this stage.

The clean clone's tree stage gave the same lines as this trial, pin for pin.

Stages
======

Summaries from ``report_stage`` (setup at SS, hold at FF, placement or
global-route estimates), against the fourth pass's:

.. list-table::
   :header-rows: 1

   * - stage
     - setup core_clk / eq_clk
     - hold, FF
     - standard cells
     - fourth pass
   * - placement
     - +31.4 / +38.7 ps
     - -11.2 ps (ideal clocks)
     - 68,501
     - the same
   * - clock trees
     - +3.1 / -23.6 ps
     - -35.9 ps (1,715 endpoints)
     - 70,096
     - hold -44.8 ps on 1,736 endpoints
   * - func repair
     - +10.9 / +17.9 ps
     - +4.6 ps
     - 76,283
     - 76,467 cells
   * - shift hold (5_cts)
     - unchanged in func; shift hold +6.6 ps on its own global route
     -
     - 77,105
     - 77,323 cells
   * - global route
     - +21.6 / +248.7 ps (apb_clk +212.6 ps)
     - +10.0 ps
     - 78,196
     - +20.4 / +285.4 ps, 78,543 cells

At global route the lockup rule kept chain 0's latch where the stitch put it
and moved chain 15's, as in the trial of the fourth pass::

    lockup: scan_lockup_0_0 stays, the nearest leaf of its tree is 114.2 um from u_pipeline.u_carrier_loop.u_loop_delay.stage\[0\]\[18\]$_DFF_P_
    lockup: scan_lockup_15_1 beside u_phase_error.quadrature\[1\]\[151\]$_SDFFCE_PN0P_, 3 buffers out, clock from clkbuf_leaf_338_core_root_clk_regs

Global route had no overflow (729,246 um of wire). The tree stage's hold
misses at FF fell from 1,736 to 1,715 endpoints and their worst from -44.8 to
-35.9 ps, and func repair needed 184 fewer cells: bank 4's clock, no longer a
stage late, asks less hold of the paths into it.

Detailed route converged to no router marker in 86 minutes at 14 threads
(peak 31.4 GB; markers 20,635, 2,257, 1,357, 34, 2, 2 and 0 after its seven
iterations), with 591,620 um of wire and 776,543 vias. Setup went from
+21.6 ps at global route to +20.8 ps on the routed database's own extraction,
a loss of 0.8 ps (3.5 ps on the fourth pass, about 25 ps on the third).

The shift ECO round swapped 498 cells one flavour slower and took shift hold
on the flow's view from -4.4 to -0.4 ps, short of its 5 ps margin for the
same reason as on the fourth pass: the paths left start at the scan_enable
port, which the flow's view of shift leaves free and sign-off holds by case
analysis. The func round needed no setup or hold swap (setup +20.8 ps, hold
+3.4 ps) and its slew round moved five drivers one flavour faster. The
finished layout has 78,196 standard cells (11,438.9 um2 without taps, fill and
macros), 347 fewer than the fourth pass's.

Electrical: a slew miss at FF
=============================

Sign-off's electrical check, run on the finished layout before the whole
run, read 9 load pins over the 0.32 ns slew limit at FF in both modes, the
worst at 0.3229 ns, all on one net: net3699, driven by one BUFx10 SLVT buffer
(place3699) with 89 loads (NAND2 and OAI21 gates of sync bank 7's read-data
multiplexer) and 90 to 109 fF. The same
pins read 0.3045 ns at TT and pass at SS. A timing run of the finished
database at FF alone, on sign-off's FF extraction, reads 34.4 ps at the
driver's output, 56.3 ps at its nearest load and 322.9 ps at _099165_/A2:
the slew is made in the wire. Summed along sign-off's extraction of the
net (235 resistors, 6.98 kohm in all), the resistance from the driver's
output to the nine pins over the limit is 2.29 to 2.40 kohm, against a
median of 1.33 kohm over the net's loads, so these pins hang at the ends of
the most resistive branches of a net with about 100 fF on it. Sign-off
extracts every corner with the same rules; why the fast corner reads a
larger slew than the typical one at those pins, with a faster driver, was
not traced. The func ECO's slew round, which
searches at a limit 5% tight, listed these pins at 313 ps on its own
extraction, and their driver is now of the fastest flavour, so the
flavour-only ECO cannot mend it.

Correction, read after this record was written: the driver was LVT when the
ECO's slew round listed these pins at 313 ps (its swap lists give
BUFx10_ASAP7_75t_L after the shift round and BUFx10_ASAP7_75t_SL after the
func round), so that round made it SLVT itself. The 313 ps was the SS figure:
the ECO session read the extraction once for its three corners, and at FF
the far loads then read 64 ps, no more than the driver's output, where a
session that reads it once for each corner gives 313.1, 309.6 and 325.9 ps
at SS, TT and FF with the LVT driver (``6_3_eco_shift.odb`` with
``6_4_eco.spef``), as sign-off reads FF. The round never saw the FF figure.
The global-route estimate also reads these pins higher at FF (156 to 172 ps)
than at SS (121 to 143 ps) and TT.
