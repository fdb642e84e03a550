==================
Flow, seventh pass
==================

The seventh pass rebuilt the layout from global route to the finished
database and views in a clean clone of commit d579a79, by ``make final`` and
``make -j 6 views FLOW_THREADS=2``. Against the sixth pass
(``runs/flow-sixth-pass.rst``) it changes one thing: each BUFx2 that global
route's fanout repair inserts is sized to a BUFx10, and the electrical repair
runs again after that. The stages before global route are the fifth pass's
(commit 1090704), taken over as in the sixth pass: ``git diff 1090704
d579a79`` touches only ``flow/global_route.tcl``, ``flow/eco.tcl``,
``flow/finish.tcl``, the released views and the records, and make redid
global route and every stage after it.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - seventh pass
     - sixth pass
     - fifth pass
   * - global route: setup core_clk, SS (estimate)
     - +21.6 ps
     - +20.4 ps
     - +21.6 ps
   * - global route: hold, FF (estimate)
     - +10.0 ps
     - +10.0 ps
     - +10.0 ps
   * - global route: standard cells / area without taps, fill and macros
     - 78,218 / 11,443.4 um2
     - 78,218 / 11,440.5 um2
     - 78,196 / 11,438.9 um2
   * - detailed route: minutes, markers after each iteration
     - 66; 20,739, 2,063, 1,251, 25, 5, 3, 3, 0
     - 71; 20,773, 2,157, 1,170, 18, 10, 10, 0
     - 86; 20,635, 2,257, 1,357, 34, 2, 2, 0
   * - routed wire / vias
     - 591,889 um / 777,316
     - 591,863 um / 776,843
     - 591,620 um / 776,543
   * - shift ECO: hold on the flow's view, before / after, swaps
     - -1.1 / 0.0 ps, 31
     - +1.0 / -0.2 ps, 28
     - -4.4 / -0.4 ps, 498 (FF read without wire)
   * - func ECO: setup / hold on the routed extraction, slew swaps
     - +16.7 / +5.0 ps, 2
     - +14.4 / +5.0 ps, 17
     - +20.8 / +3.4 ps (FF read without wire), 5

The fanout repair found the same 21 nets over 64 loads and inserted 22
buffers, now BUFx10 (``fanout bound: 22 fanout buffers sized to BUFx10`` in
the log); the second electrical repair found nothing more to do. Detailed
route peaked at 31.7 GB at 14 threads. Global route left both lockup latches
as on the fifth pass. Setup went from +21.6 ps at global route to +16.7 ps
on the routed extraction.

After the func ECO, seven pins stayed over its 304 ps search limit (95% of
the slew limit), worst over the three corners, on the flow's extraction:

.. list-table::
   :header-rows: 1

   * - pins
     - slew
   * - _093957_/A2, _095018_/A2
     - 325.3, 325.2 ps
   * - _093802_/A2, _094300_/B1
     - 323.7, 323.4 ps
   * - u_sync_ram3.read_data[76] SI, _100369_/A1, and read_data[54]'s own QN
     - 320.9 ps

The round moved their drivers, place4640 (a BUFx3 driving a 123 um wire) and
the flop u_sync_ram3.read_data[54], from LVT to SLVT. No fanout net's load is
among them: the split nets' loads read under 304 ps.

Sign-off's slack, electrical and clock checks, run on the finished database
before the views were released (its own ``--out``), passed slack and found no
slew or capacitance over its limit; its one failed item was the open row of
the fifth pass, which no longer matched a miss::

    FAIL  electrical   13 of 14 items passed, 422 s
            fail pending/slew/*: nothing fails under the pending row lammergeier_sfe:electrical:slew/*: remove the row
    PASS  slack        42 of 42 items passed, 423 s

The row was taken out with the views' release (commit c7d25de), and the
clock check of that run was stopped unfinished when the whole run started;
the whole run is signoff-seventh-pass.
