=========================================
Hand-off views of the fifth-pass layout
=========================================

The views of run flow-fifth-pass, built in its clean clone of commit 1090704
by ``make -j 6 views FLOW_THREADS=2`` (about 8 minutes, the hold-cell report
included), and their comparison with the layout on sign-off's per-corner
extraction of the same layout (the extraction of the sign-off command's
electrical, slack and clocks run on it, copied aside before the whole run)::

    make -j 2 views-compare FLOW_THREADS=2 COMPARE_SPEF=<that extraction>/CORNER.spef
    make -j 2 views-compare-fault FLOW_THREADS=2 COMPARE_SPEF=<the same>

The method, the fit and what is not checked are as in run
views-timing-models. ``make release-views`` copied the abstract and the
three models to ``views/``, committed in 1fe99b5; the abstract is byte for
byte the fourth pass's, and the three models changed. Sign-off's rebuilt
check found the committed views equal to the ones built (run
signoff-fifth-pass).

.. list-table:: Worst difference of model minus layout slack, by group
   :header-rows: 1

   * - Corner, mode
     - write_timing_model alone
     - fitted models
   * - SS func
     - +274.9 ps (rst, setup)
     - +1.3 ps (scan out, setup)
   * - SS shift
     - +340.9 ps (apb in, setup)
     - +1.3 ps (scan out, setup)
   * - TT func
     - +214.3 ps (rst, setup)
     - +1.1 ps (scan out, setup)
   * - TT shift
     - +264.0 ps (rst, setup)
     - +1.1 ps (scan out, setup)
   * - FF func
     - +179.0 ps (rst, setup)
     - +1.1 ps (scan out, setup)
   * - FF shift
     - +226.8 ps (rst, setup)
     - +1.1 ps (scan out, setup)

The comparison passed with a limit of 5 ps on every port, transition and
clock, no port timed on one side only, and insertion equal::

    largest slack difference: 1.3 ps, ss func {scan_out[1]} out setup rise core_clk (layout 4028.14, model 4029.45)
    PASS views compare

What is left is at the outputs, where the models are fitted on the flow's
extraction and compared on sign-off's. The unfitted models fail the same
comparison, as they must::

    largest slack difference: 356.6 ps, ss shift rst_apb_n in setup rise scan_clk (layout 9020.09, model 9376.7)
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
     - 306.5 / 99.0 ps
     - 108.4 / 68.5 ps
   * - TT
     - 333.2 / 67.1 ps
     - 371.2 / 32.1 ps
   * - FF
     - 345.4 / 48.5 ps
     - 511.3 / 9.7 ps

The integration notes take from it that eq_clk may reach its pin at most
48.5 ps after core_clk and 9.7 ps before it, both bound at FF. Insertion at
the clock pins, from an ideal edge (earliest sink in the early analysis,
latest in the late one), equal in the models and the layout:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS min / max
     - TT min / max
     - FF min / max
   * - core_clk
     - 204.0 / 291.2 ps
     - 160.1 / 239.3 ps
     - 136.8 / 214.0 ps
   * - eq_clk
     - 227.4 / 277.8 ps
     - 177.3 / 220.3 ps
     - 150.8 / 190.0 ps
   * - apb_clk
     - 116.0 / 147.7 ps
     - 90.8 / 120.1 ps
     - 77.3 / 106.7 ps
   * - scan_clk, shift
     - 253.4 / 356.7 ps
     - 196.7 / 278.8 ps
     - 166.1 / 244.2 ps

The mean register arrivals that the chip-level SDCs give in a comment at
each clock are, at SS, TT and FF: core_clk 250.6, 201.0 and 176.1 ps; eq_clk
244.7, 191.3 and 163.5 ps; apb_clk 131.3, 104.3 and 90.6 ps; scan_clk in
shift 303.0, 239.3 and 206.3 ps.

Abstract
========

``views/lammergeier_sfe.lef`` is unchanged from the fourth pass: the outline
of 300.78 x 151.20 um, the keep-out from (270.78, 121.20) um to the corner,
the same 190 signal pins and the M7 straps as supply pins.

Hold-cell report
================

``build/flow/views/lammergeier_sfe_hold_cells.rpt``, as written again by the
own check in the same build (excerpt)::

    corner              FF, functional and shift modes
    standard-cell area  11438.9 um2
    cause                                         cells       um2   share  worst slack
    domain crossing                                  27      1.97   0.02%
    SRAM pins                                      3911    285.11   2.49%
    scan shift                                     3463    252.45   2.21%
    same-domain functional                          457     33.32   0.29%
    total                                          7858    572.85   5.01%

7,858 cells and 572.8 um2 in all, 5.01% of the standard-cell area against the
10% limit.
