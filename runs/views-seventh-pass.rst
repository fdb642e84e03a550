==========================================
Hand-off views of the seventh-pass layout
==========================================

The views of run flow-seventh-pass, built in its clean clone of commit d579a79
by ``make -j 6 views FLOW_THREADS=2`` (about 8 minutes, the hold-cell report
included), and their comparison with the layout on sign-off's per-corner
extraction of the same layout (the extraction of the whole sign-off run
signoff-seventh-pass, copied aside as soon as it was written)::

    make -j 2 views-compare FLOW_THREADS=2 COMPARE_SPEF=<that extraction>/CORNER.spef
    make -j 2 views-compare-fault FLOW_THREADS=2 COMPARE_SPEF=<the same>

The method, the fit and what is not checked are as in run
views-timing-models. ``make release-views`` copied the abstract and the
three models to ``views/``, committed in c7d25de; the abstract is byte for
byte the fifth pass's, and the three models changed. Sign-off's rebuilt
check found the committed views equal to the ones built (run
signoff-seventh-pass).

.. list-table:: Worst difference of model minus layout slack, by group
   :header-rows: 1

   * - Corner, mode
     - write_timing_model alone
     - fitted models
   * - SS func
     - +274.7 ps (rst, setup)
     - +1.3 ps (scan out, setup)
   * - SS shift
     - +339.5 ps (apb in, setup)
     - +1.3 ps (scan out, setup)
   * - TT func
     - +216.5 ps (rst, setup)
     - +1.1 ps (scan out, setup)
   * - TT shift
     - +263.8 ps (rst, setup)
     - +1.1 ps (scan out, setup)
   * - FF func
     - +181.2 ps (rst, setup)
     - +1.1 ps (scan out, setup)
   * - FF shift
     - +228.0 ps (rst, setup)
     - +1.1 ps (scan out, setup)

The comparison passed with a limit of 5 ps on every port, transition and
clock, no port timed on one side only, and insertion equal::

    largest slack difference: 1.3 ps, ss func {scan_out[1]} out setup rise core_clk (layout 4030.19, model 4031.5)
    PASS views compare

What is left is at the outputs, where the models are fitted on the flow's
extraction and compared on sign-off's. The unfitted models fail the same
comparison, as they must::

    largest slack difference: 357.2 ps, ss shift rst_apb_n in setup rise scan_clk (layout 9012.52, model 9369.72)
    FAIL views compare: 3270 differences beyond 5 ps or one-sided

Clocks at the pins
==================

From the same report, the worst slack of the paths between core_clk and
eq_clk, after the block's own uncertainty and OCV derates:

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk to eq_clk, setup / hold
     - eq_clk to core_clk, setup / hold
   * - SS
     - 304.6 / 101.8 ps
     - 105.7 / 65.8 ps
   * - TT
     - 330.5 / 69.5 ps
     - 369.3 / 29.5 ps
   * - FF
     - 342.8 / 50.9 ps
     - 510.8 / 7.2 ps

The integration notes take from it that eq_clk may reach its pin at most
50.9 ps after core_clk and 7.2 ps before it, both bound at FF (48.5 and 9.7 ps
on the fifth pass). Insertion at the clock pins, from an ideal edge (earliest
sink in the early analysis, latest in the late one), equal in the models and
the layout:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS min / max
     - TT min / max
     - FF min / max
   * - core_clk
     - 204.7 / 293.9 ps
     - 160.7 / 241.7 ps
     - 137.3 / 216.2 ps
   * - eq_clk
     - 227.5 / 277.8 ps
     - 177.3 / 220.3 ps
     - 150.8 / 190.0 ps
   * - apb_clk
     - 117.2 / 146.3 ps
     - 92.2 / 118.6 ps
     - 78.8 / 105.1 ps
   * - scan_clk, shift
     - 254.2 / 356.7 ps
     - 197.3 / 279.5 ps
     - 166.7 / 246.4 ps

The mean register arrivals that the chip-level SDCs give in a comment at
each clock are, at SS, TT and FF: core_clk 252.4, 202.6 and 177.6 ps; eq_clk
244.9, 191.5 and 163.8 ps; apb_clk 131.1, 104.2 and 90.4 ps; scan_clk in
shift 304.7, 240.8 and 207.7 ps.

Abstract
========

``views/lammergeier_sfe.lef`` is unchanged from the fifth pass: the outline
of 300.78 x 151.20 um, the keep-out from (270.78, 121.20) um to the corner,
the same 190 signal pins and the M7 straps as supply pins.

Hold-cell report
================

``build/flow/views/lammergeier_sfe_hold_cells.rpt``, as written again by the
own check in the same build (excerpt)::

    corner              FF, functional and shift modes
    standard-cell area  11443.4 um2
    cause                                         cells       um2   share  worst slack
    domain crossing                                  27      1.97   0.02%
    SRAM pins                                      3911    285.11   2.49%
    scan shift                                     3463    252.45   2.21%
    same-domain functional                          457     33.32   0.29%
    total                                          7858    572.85   5.01%

7,858 cells and 572.9 um2 in all, 5.01% of the standard-cell area against the
10% limit: the same cells as on the fifth pass, whose stages they all come
from (the clock-tree stages and global route's hold repair, 855 buffers on
both passes).
