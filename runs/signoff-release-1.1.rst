=====================================================
Sign-off of release 1.1 from a clean checkout
=====================================================

Release 1.1 is release 1.0.1's layout with ECO 1 (``runs/eco-crossing-delay.rst``).
Commit c006e3b makes ``make signoff`` build and sign off both: the release
layout as before, then the ECO on that database, signed off with its own
configuration (``signoff/lammergeier_sfe_eco.toml``).

How it was run
==============

A clean clone of c006e3b, with ``build`` linked to an empty folder and
nothing taken over from another build, ran one command::

    make -j 3 signoff SIGNOFF_JOBS=9

No step was run by hand. The flow ran at its pinned thread counts (8, and 14
for detailed routing). For its first 30 minutes a sign-off run of the same
ECO in another build folder shared the machine, which slowed the clock tree
stages.

.. list-table:: Stage times (file dates of each stage's output)
   :header-rows: 1

   * - Stage
     - Finished
     - Minutes
   * - synthesis
     - 23:35:16
     - 2.8
   * - floorplan and power grid
     - 23:35:20
     - 0.1
   * - global placement (timing-driven)
     - 23:43:21
     - 8.0
   * - placement
     - 23:44:11
     - 0.8
   * - clock tree, func repair, shift hold
     - 00:04:02
     - 19.9
   * - global route
     - 00:16:22
     - 12.3
   * - detailed route
     - 00:45:58
     - 29.6
   * - ECO rounds (shift and func swaps)
     - 00:50:48
     - 4.8
   * - finish, GDS
     - 00:53:25
     - 2.6
   * - views and hold-cell report
     - 01:02:26
     - 9.0
   * - own checks, then the release sign-off
     - 01:20:43
     - 18.3
   * - ECO 1: delay cells
     - 01:22:46
     - 2.1
   * - ECO 1: detailed route (two runs), fill, extraction
     - 01:58:19
     - 35.5
   * - ECO 1: GDS and views
     - 02:03:16
     - 5.0
   * - ECO 1: hold-cell report, then sign-off
     - 02:18:32
     - 15.3
   * - ECO 1: own checks and the views comparison
     - 02:27:20
     - 8.8

The whole command took 175 minutes, from 23:32 to 02:27, and exited 0.

Verdicts
========

::

    SIGNOFF PASS lammergeier_sfe: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    SIGNOFF PASS lammergeier_sfe_eco: 29 passed; not applicable: lock, antenna, levels, faults, record

The lock check is N/A in a clone, which has no locked limits beside it; the
limits file in ``signoff/`` is the locked one. ``record`` wrote the ECO
configuration's 15 figures to ``runs/signoff.csv`` for the first time, and
the release rows came out byte for byte the committed ones. Every own check
passed on both layouts and each failed on its bad input, the crossing
tolerance check and its twin on the ECO layout among them. The views
comparison of release 1.1's models with the ECO layout, on sign-off's
extraction, passed at every corner in both modes (largest difference
1.3 ps, at ``scan_out[1]``), and the unfitted models failed it, as they
must.

Release layout
==============

The release layout's sign-off figures and views repeat run
signoff-clean-checkout byte for byte (the ``lammergeier_sfe`` rows of
``runs/signoff.csv`` and the four views under ``views/1.0/``), and its DEF
equals that of a second build of the same files in another folder: global route +21.6 ps at SS on the flow's
estimate, detailed route 0 markers and 777,316 vias, setup +16.7 ps, hold
+5.0 ps at FF. Release 1.0.1's figures in the README stand.

ECO layout
==========

The ECO repeated the run of ``runs/eco-crossing-delay.rst`` in another build
folder of the same files, and its DEF, views comparison report, crossing
tolerance reports and hold-cell report came out the same: the same 48 delay
cells, the router's first run stopped on DRT-1231 at the same scan-enable pin and the
second ended with no marker. Its figures are those of that record's tables
and of the README's release 1.1 column.

Not run
=======

The release run (``--release``) was not run on either configuration.
