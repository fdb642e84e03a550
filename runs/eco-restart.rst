========================================
ECO 2: per-channel restart (release 1.2)
========================================

A channel whose loop integrator sits at its saturation value recovers in
release 1.1 only by a core reset, which restarts all 48 channels. Release 1.2
adds RESTART (CTRL bit 2, channel in bits [13:8]), STATUS bit 5
RESTART_BUSY and the pending and FRESH masks (the specification's Channel
restart section). The RTL is frozen, so the change is ECO 2 on release 1.1's
routed database: the RTL and bench changes are patches in ``eco/restart/``
that ``make eco2-source`` applies to a copy, the copy is synthesised with the
release's settings as the reference for equivalence, and the layout is
patched in place by ``eco/restart/`` with its own sign-off configuration
(``signoff/lammergeier_sfe_eco2.toml``).

The patch
=========

``eco/restart/rtl.patch`` changes six modules of the copy and no top-level
port. Each existing register whose next state changes keeps its old logic
with one new term in front of it: the 371 read data flops of the six
register files (191 loop-state and 180 history bits; the constant bits have
no flops in the release), ``pready``, ``pslverr`` and ``prdata`` of the APB
block, and ``request``, ``request_apply`` and ``request_clear`` of the
configuration bridge. ``bin_old`` of the sync detector takes its bank select
from eight new ``bin_enable`` flops instead of ``select_stage[2]``. The 142
new flops are the 48 pending and 48 FRESH bits, the 26-stage mark that
travels with each operation from the prefetch to the state write, the
command and channel in apb_clk, the RESTART_BUSY level and its two-flop
synchronizer, and the registered bin select.

``eco/restart/patch_logic.sv`` is the same change as a module whose ports
are release nets: the QN of existing flops, three input ports, and for each
changed register its old D net in and its new D out
(``eco/restart/patch_map.tsv``, 1,569 rows). ``eco/restart/patch_synth.ys``
maps it to 1,219 cells, with flops named as in the synthesis of the patched
copy, and asserts that each of the 408 old D nets passes exactly one cell.
``make check-eco2-patch`` composes the patch into the release netlist by the
map and proves it equivalent to the synthesis of the patched copy, flop by
flop::

    compose: 1219 cells (142 flops) added, 1007 pins moved to patch outputs
    eco2 patch: 29643 proven, 0 unproven

The release netlist here is the release synthesis (``build/flow/results/1_synth.v``),
so the proof covers the logic that the ECO inserts, not the layout's own
netlist, which is for sign-off's equivalence check. Its bad-input twin points
one map row at the neighbouring channel's flop and must see points left
unproven; it saw 2.

Placement, clocks and scan
==========================

``eco/restart/patch.py`` reads release 1.1's database
(``build/eco/results/final.odb``), removes the fill and creates the patch's
cells and nets on the release nets by the map. Where a release net gains
more than one new load, the new loads hang behind one BUFx2 beside its
driver (72 nets), so a release path sees one extra pin at most; the new
loads of the input ports ``scan_mode``, ``rst_core_n`` and ``rst_apb_n``
go behind the port's own input buffer, so that no port meets logic
unbuffered (the second attempt put them on the port nets). New nets
with more than 16 loads are split into clusters of up to 16 behind a BUFx4
each (122 buffers, most of them on the mark into the read registers). Each
new cell is placed at the mean of the release pins it connects to, cells
with new neighbours only at the mean of those, and all are legalized with
every other cell locked.

The 142 flops become SDFH scan flops. Each goes on a register leaf of its
own domain, a clock net driven by a clock buffer whose every load is a scan
flop's clock pin, so never a clock-gate output or a macro feed (E3). The
block has 156 such leaves, sparse where most registers sit behind clock
gates. A first version hung every flop on its nearest leaf, and three
core_clk leaves took 28 to 34 new sinks each on top of their 25. The second
attempt took, flop by flop, the leaf whose sinks' centre was nearest, each
leaf taking new sinks up to a fifth of its own; the 48 ``restart_pending``
flops, placed together, then hung on leaves whose sinks stood up to 80 um
away and broke the clock slew limit (Sign-off below). The third attempt
pairs flops and leaves nearest first, by the distance from the flop to the
leaf's nearest old sink (the branch is tapped from the leaf's wiring near
its new pins), each leaf taking new sinks up to a third of its own, and a
flop still more than 15 um from that sink moves towards it until it is
15 um away. Before legalization the new flops stood 17.8 um from their
leaf's nearest old sink at the median and 67.4 um at most; 84 of the 142
moved, by up to 52.4 um. The 142 flops use 27 leaves. The scan enable
comes from the nearest scan-enable net with the same cap (the first version
put 33 new loads on one). Each new flop is stitched into the chain of its
domain just ahead of the nearest release flop of that domain, so no chain
changes domain at a new place and none ends on a new flop.

.. list-table:: Scan chains after the ECO (``build/eco2/reports/scan_chains.txt``)
   :header-rows: 1

   * - Chain
     - Flops, release 1.1
     - Flops, ECO 2
   * - 0
     - 866 (apb_clk 563, core_clk 303)
     - 875 (apb_clk 572, core_clk 303)
   * - 1 to 10
     - 866 each
     - 866, 870, 867, 883, 866, 867, 866, 868, 866, 878
   * - 11 to 14
     - 865 each
     - 902, 904, 877, 870
   * - 15
     - 865 (core_clk 296, eq_clk 569)
     - 868 (core_clk 299, eq_clk 569)

The chains are those of the third attempt. The new core_clk flops sit near
their loads and leaves, so chains 11 and 12 took 37 and 39 of them. The
longest chain grew from 866 to 904 flops, which lengthens a scan load by
4.4% (931 and 7.5% in the second attempt).

Repair
======

``eco/restart/repair.tcl`` runs once in func and once in shift, each in a
session of its own with SS, TT and FF loaded. Every release cell and every
net that the ECO did not change is held (``dont_touch``) during the repair.

In the second attempt the stage read placement estimates and then sign-off's
extraction of release 1.1, and the second read replaced the first: every
new net was timed with pin capacitance only (``eco2_bin_enable_qn[7]``, 23 fF
of wire by the estimate, read 0), so the stage saw no slew miss where
sign-off found 254 and +15.8 ps of setup where sign-off found -87.2. The
third attempt writes the placement estimate as SPEF and
``eco/restart/spef_merge.py`` puts the estimate of each net that is new or
whose pins differ from the extraction's in place of the old D_NET, in a copy
of the extraction that the stage reads once (2,142 nets took the estimate in
func, 1,413 of them new). The clock leaves that only gain a branch keep their
extraction, so that the old sinks' arrivals stay sign-off's.

The third attempt's stage then repairs, in order:

* slew and capacitance on the new nets (``repair_design``, with every
  release net held; the old cells are free for it, since it puts buffers in
  front of their pins, and a held cell refuses that with RSZ-3006).
  ``scan_mode``'s case analysis is lifted for it, since the resizer passes
  over a net held constant, and sign-off found 584 ps of slew on its new
  loads. It found 19 nets and put 45 buffers on them (22 BUFx6f, 19 BUFx4f,
  3 BUFx12f, 1 BUFx3);
* setup at SS to a 30 ps margin by sizing the new cells only (buffering and
  cloning off, every old cell held again): the stage's worst setup went from
  -12.8 ps to +15.8 ps, release 1.1's own worst path;
* hold with a 10 ps margin, and 35 ps into the data pins of new flops: a new
  flop's clock pin hangs on a leaf whose extraction lacks its branch, so it
  is clocked later than the stage sees (41 ps at FF in the second attempt).
  ``repair_timing -hold`` gave up on some endpoints (RSZ-0064), and each
  endpoint left under its margin then gets a delay cell at its own pin, the
  smallest HB*xp67 that reaches the margin with 40 ps of setup kept.

::

    before, ss setup -12.8 hold 17.5, tt setup 151.5 hold 4.3, ff setup 213.0 hold -3.9
    after slew and setup repair, ss setup 15.8 hold 17.5, tt setup 151.5 hold 4.3, ff setup 213.0 hold -3.9
    cells added by the repairs: 162
    after, ss setup 15.8 hold 24.0, tt setup 151.5 hold 12.9, ff setup 213.0 hold 4.8

In func the repair added 45 slew buffers, 46 hold buffers and 71 delay cells
(31 HB2xp67, 31 HB3xp67, 8 HB1xp67, 1 HB4xp67); shift needed one more hold
buffer. The release's own endpoints with less than the margin sit on held
nets and were left as they are. On the flow's own view of shift, where
scan_enable is free, hold at FF reads -2.5 ps on scan_enable paths to
release flops, whose net the ECO changed (new flops' SE pins) and which now
takes the estimate; sign-off holds scan_enable by case analysis in shift.
After the route, the flow's final report (OpenROAD's extraction) read
+15.1 ps of setup at SS and +0.6 ps of hold at FF.

Routing
=======

ECO 1's router changed the wiring of nets that the ECO had not touched.
The wiring comparison of this ECO (``checks/eco_wiring/compare.py``, which
compares two DEFs net by net as geometry) run on ECO 1, with ECO 1's 97
changed nets as its list, fails on 223 other nets, 140 of them clock nets
(the apb_clk and core_clk roots among them). That is more than the ten clock
nets that the record of ECO 1 gives, which came from a text comparison of
the two NETS sections; the geometry shows the router's rewiring in full.
ECO 1's layout rebuilt on this machine gave sign-off's figures of run
signoff-release-1.1 exactly (335 nets rerouted, +15.8 ps setup, +4.8 ps
hold, 39,266 stock DRC markers), so the count is of the same layout.

This ECO therefore routes in a scratch database
(``eco/restart/route_scratch.py``). ``eco/restart/route_nets.py`` compares
each net's pins with release 1.1's: a net that is new, or that lost a pin,
is routed again (2,233 nets); a clock net whose old pins all remain and
whose new pins are all new flops keeps its wiring and gains a branch (36
leaves). The scratch database is read from the ECO database's DEF, since
the router crashed writing its access points back into a database read from
the .odb (in ``odb::dbITerm::setAccessPoint``). There every other net's wire
becomes special wiring of the same shapes, which the router treats as fixed
metal, and the release's global-route guides are dropped. A branch cannot be
asked of the router: given a routed net with a new pin, it leaves the pin
open, as a trial on one flop showed (the leaf's 189 shapes came out the
same, with the new clock pin unconnected). Each leaf's new pins therefore
move to a branch net of their own whose far end is a pin on M4, above an M3
wire of the leaf at least 100 nm from that wire's ends and vias, on an M4
track; ``eco/restart/route_merge.py`` copies the routes of the named nets
and of the branches back into the ECO database, joins each branch to its
leaf with one VIA34, and fills. On the one-flop trial the comparison passed
on all 79,108 nets, with the leaf's old wiring inside its new wiring.

The first whole scratch route (run eco-restart's first attempt) ended at
213 markers after ten passes. Its first pass had 5,170, most of them shorts,
spacing and end-of-line keep-outs on M2 and M3 around the new cells::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    CutSpcTbl            0      0      0      0     85      0     16      0     22      0      4
    EOL                  0    129      0    120      0     33      0      6      0     14      0
    Metal Spacing        6    127      0    340      0     25      0      6      0     14      0
    Recheck              2    292      0    248      0     47      0      9      0      5      0
    Short                0    777     51    842      8     53      0     17      2    154      0
    eolKeepOut           0    972      0    451      0    191      0     18      0     84      0

The later passes brought them down to 1,501, 1,233, 469, 296, 245, 236, 226,
219 and 213 (the run was ended after the tenth with
``ECO2_ROUTE_END_ITER=9``; with no end set, the router went on past its
ninth pass at 224). Of the 213, 101 were on M6 and 78 on M2; the M6 markers
sat in one place, (70 to 87, 80 to 95) um, which is above the SRAM macro
``u_sync_ram1`` (x 70.74 to 87.46 um). There the core decode's cells on the
macro's left (x 65 to 69 um) meet their loads on its right (x 90 to 95 um),
so some 60 new nets cross the macro, and above a macro M6 is the only
horizontal layer of the signal range.

Two causes were read from the first route, and the second attempt took both:

* The global router saw none of the held metal. Its resource table in the
  scratch database was the empty die's (M6 1,070,604, against 827,930 in
  the release's own global route), because it takes the special wiring of
  supply nets only as blockage, and the held nets are signal nets with
  special wiring. Its guides then led the named nets over M6 tracks above
  the macro that held wires already filled, while 65% of the M6 tracks
  across the macro in that band were free (counted from the held wiring,
  about 50 of 78 in every 5 um). The held nets now pass as ground nets while
  the global router runs, and take their own type back before the detailed
  route. With that the resources read M2 709,106, M3 925,781 and M6 869,554,
  and the same route's passes went 3,070, 806, 782, 226, 145, 121, 117, 107,
  102, 102, 101, 96, 86, 77, 77 and 75 (16 passes, ``ECO2_ROUTE_END_ITER``
  15), with no marker left above the macro.
* Of those 75, 55 were shorts on M2 between a named net and a held signal
  wire beside a pin, and 9 between a branch and a held wire: held metal on
  the only way into a pin, which the router cannot move. The held nets were
  not allowed to move.

The stage now routes twice from the same input (``eco/restart.mk``). After
the first route, ``eco/restart/route_release.py`` lists each held signal net
that a marker shows beside a named net (57 nets, each with its marker in
``build/eco2/reports/eco_released_nets.rpt``), and the second route routes
them again with the named nets. Clock nets and the supplies stay held. Two
markers were with held clock leaves (``clknet_leaf_105_core_root_clk_regs``
and ``clknet_leaf_23_apb_root_clk``), whose M2 wires lay across an input pin
of a new cell placed in what was fill. Those two cells (``eco2__1024_``, an
OA211x2, and ``eco2__1752_``, an AO21x1) move in the second route to the
nearest free sites in their rows where no clock metal on M1 or V1 lies over
the cell and none on M2 crosses a signal pin, 1.7 and 1.9 um away, and the
merge moves them in the ECO database too (``eco_moves.json``). The second
route's passes went 3,302, 826, 670, 72, 37, 27, 22, 19, 19 and 0: **the
scratch route ends clean, with 0 markers, after its tenth pass** (about 15
minutes at 8 threads), and the stage gave the same figures when run twice
from ``make``.

The merge copied the 2,290 routes (2,233 named and 57 released) and the 36
branches into the ECO database (``build/eco2/results/final.def``), and the
wiring comparison (``make check-eco2-wiring``) ran on it against release
1.1::

    nets in start 79156, in ECO 80657, new 1501
    nets named by the ECO 2290, rerouted 825, named and unchanged 0
    clock nets with a new branch 36
    eco wiring: 79156 passed, 0 failed

No net outside the ECO's list changed its wiring; of the 2,290 named nets,
1,501 are new and 825 existed in release 1.1 (768 that changed pins and the
57 released), and each of the 36 clock leaves kept its old wiring whole and
gained a branch to its new sinks only. Each new flop's clock net is listed,
every one a register leaf driven by a BUFx12f clock buffer (for example
``u_config_bridge.request_restart`` on ``clknet_leaf_24_apb_root_clk``,
``u_config_bridge.restart_busy`` on ``clknet_leaf_469_core_root_clk_regs``).
The bad-input twin (``make check-eco2-wiring-fault``) moved one segment of
``_000000_`` and of the gated clock leaf
``clknet_1_0__leaf_u_phase_error.g_entry[0].entry_clk`` and failed on both.

The second attempt's layout failed sign-off's routing check and LVS where
held wires lay on new cells (Sign-off below): the router checks no fixed
shape against another, and in the scratch database both the held wiring and
the cells are fixed. In the third attempt ``eco/restart/route_nets.py``
first reads the held wiring on M1 and M2 and each new cell's own M1 and M2
shapes (pins and obstructions; SDFHx1 has three M2 lines across the cell),
and moves each new cell whose shapes come within the layer's spacing
(18 nm across the layer's direction) or end-of-line clearance (32 nm along
it) of held metal to the nearest free sites clear of it, within 10 um; a
cell with no clean place within 10 um takes the nearest free place where
only held signal nets pass, and those nets are routed again with the named
nets. Clock wiring is never crossed. 80 new cells moved, by 4.2 um at the
median and 10.0 um at most, and 35 held signal nets were named
(``build/eco2/reports/eco_clear_moves.txt`` and ``eco_clear_released.txt``).
The database with the moves (``4_route_input.odb``) is the merge's input.

The route then runs in rounds from the same input, each taking the held
signal nets that the round before left in markers with a named net, and the
new cells that it found under clock wires, on top of those of the rounds
before. In the third attempt the first round ended at 54 markers after 16
passes; 42 held signal nets were released and 5 new cells moved off clock
wires (by 0.3 to 2.9 um). The second round ended at 2 markers after its
30th pass, two shorts on M2 between a named net and a held one
(``eco2_fanout_net_89`` and ``net4870``, ``eco2__0050_`` and
``_021787_``), which sign-off's LVS also found on the layout merged from
it. A third round was added to the stage for them: it released the two
held nets and ended clean, with 0 markers, after 14 passes (about 20
minutes at 8 threads; the first two rounds took 34 and 25).
The first two rounds of run eco-restart-third ran as the stage's two-route
recipe of commit 321840f, and their outputs were copied to the round files
(``4_routes_first.def``, ``4_routes_second.def`` and their reports) that
the rules of ``eco/restart.mk`` now name; the third round, the merge and the
GDS ran from those rules. A build from a clean checkout runs all three rounds
from the rules and was not run for this record.

A first scratch route ran on one thread, because the Python module's thread
setting does not reach the router; it is now set through Tcl, and the first
pass took 5.3 minutes at 8 threads. One run stopped after its route because
its check counted 13 named nets left with a single pin (their loads had moved
to the patch) as unrouted; such a net needs no wire, and the check now skips
it. The next stopped in the merge, which matched DEF names without their
escapes against database names with them; both now drop the escapes.

Cells added
===========

.. list-table:: Cells that ECO 2's third attempt adds, by function, with their area (``build/eco2/reports/eco_cells_by_function.txt``, written by ``eco/restart/final.tcl`` on the routed layout of run eco-restart-third)
   :header-rows: 1

   * - Function
     - Cells
     - Area
   * - registers (48 pending, 48 FRESH, 26 mark, 8 bin select, the command, channel and busy flops)
     - 142
     - 51.76 um2
   * - read-data gating (one AND2 or OR2 in front of each read register, and its inverter)
     - 372
     - 32.50 um2
   * - core decode (slot decode for set, mark and clear, the 48-way lookups, FRESH clear)
     - 531
     - 50.49 um2
   * - APB side (CTRL decode, the restart branch in front of the APB flops, the handshake)
     - 174
     - 15.10 um2
   * - buffers keeping new loads off release nets
     - 72
     - 5.25 um2
   * - fanout buffers of the new nets
     - 122
     - 12.45 um2
   * - slew buffers of the new nets (repair_design, func)
     - 45
     - 6.30 um2
   * - hold buffers and delay cells (func 117, shift 1)
     - 118
     - 8.96 um2
   * - total
     - 1,576
     - 182.82 um2

Every added cell is a buffer or a gate of the patch; no release cell is
resized, moved or removed by the stages: a comparison of the two databases,
run by hand for this record, found all 86,663 release cells (fill left out)
with their master, place and orientation unchanged. The second attempt added 1,501 cells (173.33 um2) with no slew
buffers and 88 hold cells. In the third, new cells moved clear of held
wiring (80) and off clock wires (5) in the route stage (Routing above).

Sign-off of the third attempt
=============================

Run eco-restart-third built the layout with ``make eco2-layout`` (commit
321840f for the placement and repair stages, and the three-round route of the
commit that adds this record) on the rebuilt release 1.1, and ran
``signoff run signoff/lammergeier_sfe_eco2.toml --record`` on it (figures in
``runs/signoff.csv``)::

    SIGNOFF FAIL lammergeier_sfe_eco2 (not signed off): 23 passed; failed: lvs, clocks;
    open: routing, drc, slack, electrical; not applicable: antenna, rebuilt, levels, faults, record

lvs and clocks failed only because their pending rows, written for the
second attempt, had nothing left under them: LVS found no short and no open,
and every clock pin met the slew limit and every port register its skew
budget. The rows are removed. Passed as before: lock, design, bench (18 of
18), coverage, mutants, gatesim (24 of 24), rtl, equiv, frozen, goals (1,576
cells added against at most 1,600; 2,424 nets rerouted against at most
2,500), size, structure, crossings, constrained, sdc, exceptions, placement,
grid, parasitics, corners, macros, power (141.17 mW) and IR.

Open, each with its pending row:

* slack: setup in func at SS **+15.1 ps** (release 1.1: +15.8; the
  second attempt -87.2), so the setup margin at SS is 15.1 ps; hold met at
  SS, TT and FF in func and at SS and FF in shift, but -0.54 ps at TT in
  shift on two endpoints (-0.87 ps in all), the worst
  ``u_pipeline.seg_lock[34]`` to ``u_status_bridge.u_seg_lock_sync.first_stage[34]/D``.
  That is a release path, which had at least +6.1 ps in release 1.1 (the
  worst shift hold at TT then); its capture leaf
  ``clknet_leaf_24_apb_root_clk`` took two of the new apb_clk flops, whose
  branch the repair stage does not see (their leaves keep their
  extraction), and its D net is held, so the stage could not mend it.
* electrical: 13 pins over the 320 ps slew limit at SS in both modes, the
  worst ``eco2_fanout_106/A`` at 395.8 ps: ``bin_enable[6]`` (an SDFHx1)
  drives eight fanout buffers 45 to 80 um away, since the flop moved towards
  its clock leaf's sinks (up to 52 um, Placement above). The estimate that
  the slew repair saw was under the limit. The second attempt had 254.
* routing: 380 markers of the router's own checker on the merged layout
  (second attempt 695): 320 corner spacing (M2 135, M3 167, M4 12, M5 6),
  39 end-of-line keep-outs, 10 end-of-line spacing, 6 V3 cut spacing and 4
  M4 minimum area at the clock branches' taps, and 1 metal spacing. Every
  one of them lies between a net that the scratch route routed and a held
  net (or, for 9 corner-spacing markers, a held wire and a new cell's own
  shape), and the scratch route's own check reported none of them: it ended
  with 0 markers. Its checker takes the held wiring as special wiring and
  measures shorts and parallel spacing against it, but not the corner,
  end-of-line and cut rules; sign-off's checker reads the same wires as
  regular routing.
* drc: M2.S.6 42 and M3.S.6 80 (corner to corner, 20 nm), M4.S.2 2 and
  M5.S.2 4 on the 100 windows drawn, the same corner rule seen by the deck.

The project's own checks on the same layout (``make eco2-own-checks``, each
with its bad-input twin):

* scan shift simulation: passed on all 16 chains (866 to 904 flops); its twin
  failed on chain 5.
* four-state reset run on the patched copy: passed, every control output
  known at all 9,455 samples; its twin failed.
* TT hold: func passed (+12.6 ps); shift failed, -0.5 ps on 2 endpoints
  (the release path above).
* skew and insertion: core_clk skew at SS 80.4 ps against 80 failed (second
  attempt 84.8, release 1.1 76.2); at TT and FF it passed (FF 75.6 ps);
  insertion 319.4 ps at SS and 229.1 ps at FF, under 350.
* hold cells by cause: passed, 8,024 cells, 585.3 um2, 5.03% of the
  standard-cell area against 10%.
* SLVT share and utilization: SLVT 7.56% of 79,842 cells (limit 28%);
  utilization 55.74%.
* crossing tolerance: passed, eq_clk may lead by 28.9 ps and lag by 53.0 ps
  at FF (release 1.1: 32.6 and 49.5), 56.4 / 71.5 ps at TT and 102.3 /
  103.7 ps at SS, against 25; its twin failed.
* wiring comparison: passed, and its twin failed on both moved nets::

      nets in start 79156, in ECO 80732, new 1576
      nets named by the ECO 2397, rerouted 848, named and unchanged 0
      clock nets with a new branch 27
      eco wiring: 79156 passed, 0 failed

  The 2,397 named nets are the 2,318 new or changed ones, the 35 held nets
  named where new cells found no clean place, and the 44 released by the
  route's rounds; no other net changed its wiring, and each of the 27 clock
  leaves kept its old wiring and gained a branch to its new sinks only.
* patch proof: 29,643 proven, 0 unproven; its twin left 2 unproven.
* views: written from this layout (``make eco2-views``, not committed) and
  compared with it on sign-off's extraction (``make views-compare`` with
  ``VIEW_BUILD=build/eco2``): PASS, every port group within 5 ps at SS, TT
  and FF in both modes; the unfitted twin failed with 3,270 differences.

What the third attempt left, and what a fourth would take:

* The scratch route's own check is blind to the corner, end-of-line and cut
  rules between its routes and the held wiring, so a clean scratch route
  does not mean a clean layout. A fourth attempt would check each round's
  merged layout with the router's checker on regular wiring, as sign-off
  does, and feed its markers into the next round: as blockages beside the
  held wire for the routed net, so that no further held net has to be
  routed again (the goal of at most 2,500 rerouted nets leaves 76).
* The hold miss is on a release path whose capture leaf gained new sinks.
  New flops should avoid leaves whose old sinks end hold paths with little
  slack at TT or FF, or the stage should time the leaves with their new
  branch (the estimate of the leaf, or the routed branch of a first round).
* The slew misses come from moving flops towards their leaves while their
  fanout buffers stay by the loads; the move should take the loads into
  account, or the fanout buffers should follow the flop, and the slew
  repair should keep a margin for the routed wire.
* core_clk skew at SS (80.4 ps against 80) comes from the same branches.


Sign-off of the second attempt
==============================

Run eco-restart-route built the layout with ``make eco2-views`` at commit
027712f on the rebuilt release 1.1 (run signoff-new-machine), and ran
``signoff run signoff/lammergeier_sfe_eco2.toml --record`` on it (figures in
``runs/signoff.csv``)::

    SIGNOFF FAIL lammergeier_sfe_eco2 (not signed off): 23 passed; failed: routing, drc, lvs,
    slack, clocks, electrical; not applicable: antenna, rebuilt, levels, faults, record

Passed: lock, design, bench (18 of 18 items), coverage, mutants, gatesim (24
of 24 on both netlists), rtl, equiv, frozen (ports, pins, outline,
placement and clock tree kept, with the 142 new sinks excepted), goals
(1,501 cells added against at most 1,600; 2,326 nets rerouted against at
most 2,500), size, structure, crossings, constrained, sdc, exceptions,
placement, grid, parasitics, corners, macros, power (141.24 mW) and IR.

Failed:

* routing: 695 markers of the router's own checker on the merged layout,
  226 of them M2 shorts, 294 corner spacing (M2 to M5), 132 end-of-line
  keep-outs (M2, M4, M5), 18 end-of-line spacing, 13 metal spacing, and 6
  V3 cut spacing and 6 M4 minimum area, both at the taps of the clock
  branches (the tap's M4 pad is a via's, smaller than M4's minimum area). Of
  the shorts, 107 are between a held release wire and a new cell and 119
  between a held wire and a named net, at its pin. The scratch route saw
  none of them: there the held wires are fixed metal and the new cells'
  pins and obstructions are fixed too, and the router checks no fixed shape
  against another. The new cells sit in what was fill, under release wires
  that ran over the fill; the scan flops (SDFHx1) have M2 in the cell, and
  M1 pins of the other cells lie under held M1 and V1 metal. A count on
  the ECO database gives 147 held signal nets and 10 clock nets whose M1,
  V1 or M2 metal overlaps a new cell's own shapes, and 400 and 18 within
  40 nm of them.
* lvs: 99 shorts, the same overlaps seen as connections in the GDS (for
  example ``_003967_`` to ``eco2__0195_`` to
  ``u_pipeline.u_loop_ram2.write_data_held[40]``).
* drc: 49 M2.S.6 and 76 M3.S.6 (corner to corner, 20 nm), 4 M4.S.2 and 2
  M5.S.2, most of them in the new cells right of ``u_sync_ram1``
  (90 to 95, 85 to 90 um), on the 100 windows drawn.
* slack: setup in func at SS -87.2 ps on
  ``u_pipeline.u_sync_detector.bin_enable[7]`` to ``bin_old[1]`` (2
  endpoints, -155.8 ps in all); hold -5.6 ps at TT and -11.1 ps at FF in both
  modes, on a new scan link, ``doubled_shifted[2]/QN`` to
  ``restart_pending[34]/SI`` (7 endpoints at FF). The stage estimates had
  +15.8 ps setup and +4.8 ps hold at FF. The bin select flops drive their
  fanout buffers 50 to 60 um away over the routed wire (34 fF and 440 ps of
  slew on ``bin_enable[7]/QN`` at SS), and the new flops' clock arrives 41 ps
  after the release flop that feeds their scan input, more than the
  estimate had.
* electrical: 254 pins over the 320 ps slew limit at SS (69 at TT, 50 at
  FF), the worst on new cells (``eco2__0887_/A`` 584 ps at SS); and the
  reset ports ``rst_apb_n`` and ``rst_core_n`` now meet logic with no buffer
  between, since the patch's port map puts new loads on the port nets
  themselves.
* clocks: 16 clock pins over the 60 ps slew limit at TT, the worst 76.1 ps at
  ``restart_pending[6]/CLK``, new flops on their branches.

A trial route was written and tried on the layout of this run, before the
third attempt: before each scratch route, held signal nets whose metal overlaps a new
cell's own shapes are routed again with the named nets, and a new cell under
held clock metal moves to free sites clear of it. It stopped before routing:
``u_pipeline.fresh[28]`` found no free site within 150 sites and six rows
whose clock M2 misses the M2 line inside the flop, which lies at the height
where that area's clock leaves run. It is not in the repository. Routing the
147 overlapping nets again would take the nets rerouted to about 2,473, near
the ECO's bound of 2,500.

The third attempt (below) was to place the new cells, and above all the new flops,
where no held metal lies on their own shapes, at the patch stage, and size
and buffer the new cells on the routed parasitics, with the hold margin of
the new scan links set from the routed clock arrival.

.. list-table:: Release 1.1 and the ECO 2 layout (runs eco-restart-route and eco-restart-third, sign-off)
   :header-rows: 1

   * - Figure
     - Release 1.1 (run signoff-release-1.1)
     - ECO 2 second attempt (run eco-restart-route)
     - ECO 2 third attempt (run eco-restart-third)
   * - Setup, func, SS
     - +15.8 ps
     - -87.2 ps (2 endpoints)
     - +15.1 ps
   * - Hold, func and shift, SS / TT / FF
     - func +21.2 / +12.9 / +4.8 ps, shift +8.9 / +6.1 / +4.8 ps
     - TT -5.6 ps, FF -11.1 ps in both modes (SS passed)
     - func +25.4 / +12.6 / +3.1 ps, shift +0.3 / -0.5 / +1.6 ps
   * - Clock-pin slew, TT
     - within 60 ps
     - 76.1 ps on 16 new flops
     - 43.9 ps at most
   * - Pins over the slew limit, SS
     - none
     - 254
     - 13
   * - Routing markers; LVS shorts
     - 0; 0
     - 695; 99
     - 380; 0
   * - Power
     - 140.62 mW
     - 141.24 mW
     - 141.17 mW
   * - Cell area (without taps, fill and macros)
     - 11,447 um2
     - 11,620 um2
     - 11,630 um2
   * - Wire length
     - 591,944 um
     - 624,330 um
     - 623,311 um
   * - Cells added
     - 48 (ECO 1)
     - 1,501 (173.33 um2)
     - 1,576 (182.82 um2)
   * - Nets rerouted (sign-off's count)
     - 335
     - 2,326
     - 2,424
   * - Scan flops, longest chain
     - 13,851, 866
     - 13,993, 931
     - 13,993, 904

The project's own checks ran on the same layout (``make eco2-own-checks``,
each with its bad-input twin; ``make check-reset-x`` and its twin were run
by hand with the copy's file list, since the target passed that list with
line breaks in it, which broke the recipe's shell; the target now joins the
list with spaces):

* scan shift simulation: passed on all 16 chains (875 to 931 flops); its
  twin failed on chain 5.
* four-state reset run on the patched copy: passed, every control output
  known at all 9,455 samples; its twin failed.
* TT hold: failed, -5.6 ps in func and in shift, one endpoint each (the new
  scan link above).
* skew and insertion: failed on core_clk skew at SS, 84.8 ps against 80
  (release 1.1: 76.2 ps); at TT 79.5 ps and at FF 78.7 ps passed; insertion
  323.9 / 262.8 / 232.3 ps at SS / TT / FF, under 350. The new flops'
  branches add to the latest sinks.
* hold cells by cause: passed, 7,994 cells, 582.1 um2, 5.01% of the
  standard-cell area against 10%.
* SLVT share and utilization: SLVT 7.57% of 79,767 cells (limit 28%);
  utilization 55.71%.
* crossing tolerance: passed, eq_clk may lead by 29.7 ps and lag by 52.2 ps
  at FF (release 1.1: 32.6 and 49.5), 57.4 / 70.7 ps at TT and 103.4 /
  102.7 ps at SS, against 25.
* wiring comparison and its twin: as above.
* patch proof and its twin: as in The patch.

``signoff run --release`` on the ECO 2 configuration was not run, since the layout fails
sign-off; the views of this layout were written (``build/eco2/views``) but
not committed, and release 1.1's stay under ``views/``. Those views were
compared with the layout on sign-off's extraction (``make views-compare``
with ``VIEW_BUILD=build/eco2``): PASS, every port group within 5 ps of the
layout at SS, TT and FF in both modes; the unfitted twin failed with 3,270
differences, as it must.

The patched copy's function is checked without a layout: the twelve bench
runs pass on it and the mutants of its RTL caught 30 of 30 (20 of 20 in
control logic), with coverage of 99.6% of lines and 96.4% of branches
(``signoff run signoff/lammergeier_sfe_eco2.toml --only
design,bench,coverage,mutants``). ``make check-reset-x`` on the copy passed
(every control output known at all 9,455 samples) and its bad-input twin
failed, and ``make check-eco2-patch`` proved the inserted logic as above.
Gate-level runs of the restart tests wait for the ECO netlist.

The next attempts, each judged at the first passes of the scratch route:
give the new cells room (placement padding, or a density bound for the new
cells, so that their pins do not crowd the held M2 and M6 wires), and let
the router move the held signal nets that the markers name, which then join
the named nets with their reason, so that the comparison still holds every
other net to its old wiring. Clock nets and the supply stay held.
