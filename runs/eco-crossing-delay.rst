=====================================
ECO 1: eq_clk lead and lag of 25 ps
=====================================

Release 1.0.1 lets eq_clk reach its pin at most 6.3 ps before core_clk at FF
on sign-off's extraction, with the block's own 10 ps hold uncertainty and
OCV derates (7.2 ps through the chip-level constraints of the views). A
divide-by-two in the clock generator and a chip-level tree will not hold the
two pins that close, so ECO 1 widens the window to at least 25 ps of lead
and 25 ps of lag at SS, TT and FF. It is a scripted stage on the release
database (``eco/``), signed off with its own configuration
(``signoff/lammergeier_sfe_eco.toml``).

Paths
=====

``checks/timing/crossing_tolerance.tcl`` on the release layout (commit
baffae6, run signoff-clean-checkout), one session a corner on sign-off's
extraction:

.. list-table:: Before the ECO
   :header-rows: 1

   * - Corner
     - core_clk to eq_clk, setup / hold
     - eq_clk to core_clk, setup / hold
     - eq_clk may lead by
     - eq_clk may lag by
   * - SS
     - 302.4 / 99.5 ps
     - 103.5 / 63.6 ps
     - 63.6 ps
     - 99.5 ps
   * - TT
     - 328.0 / 68.1 ps
     - 367.9 / 28.1 ps
     - 28.1 ps
     - 68.1 ps
   * - FF
     - 340.3 / 49.9 ps
     - 509.7 / 6.3 ps
     - 6.3 ps
     - 49.9 ps

Only the lead at FF is short, through the hold of the eq_clk to core_clk
paths. No core_clk to eq_clk endpoint has less than 25 ps of hold at any
corner, and no eq_clk to core_clk endpoint at SS or TT. At FF, 39
eq_clk to core_clk endpoints lie under 25 ps. They start at 22 registers of
the phase-error store (``u_phase_error.error_slot``, ``error_low`` and
``error_high``; ``error_slot[1]`` feeds 9 of them, ``error_slot[2]`` and
``[3]`` 4 each, no other more than 2) and end at four registers: 20 bits of
``u_phase_error.product``, 17 of ``product_hit``, and
``u_symbol_buffer.eq_phase_seen`` and ``overflow``. The worst::

    6.3 ps u_phase_error.error_low[5]$_DFF_P_/QN to u_phase_error.product[6]$_DFF_P_/D
    6.8 ps u_phase_error.error_low[5]$_DFF_P_/QN to u_phase_error.product[5]$_DFF_P_/D
    7.1 ps u_phase_error.error_low[0]$_DFF_P_/QN to u_phase_error.product[0]$_DFF_P_/D

On the first of them the launch clock reaches ``error_low[5]`` at 161.3 ps
and the capture clock ``product[6]`` at 204.2 ps (leaf
``clkbuf_leaf_321_core_root_clk_regs``); the data takes 64.7 ps through an
OR2 and an XNOR2. The 43 ps between the two leaves is within each tree's
skew, so the margin is the data path's, and the delay goes into it.

The start registers have setup to spare at SS (``error_slot[1]`` 521.6 ps at
its output, ``error_low[5]`` 264.1 ps), but each feeds the product logic
through many pins. A first version of the stage put the delay at the first
data pin after the start: in four rounds it placed 62 cells, left the lead at
FF at 11.9 ps on its own estimate, and took the block's worst hold from
+5.0 to +2.8 ps, because splitting a start's net sped up its other branches.
The stage therefore puts the delay at the pin nearest the endpoint whose
setup at SS keeps 120 ps, which is the endpoint's D pin on every path here.
A register whose start has many endpoints gains nothing from a shared cell
in this logic.

The ECO
=======

``eco/crossing_delay.tcl`` reads the release database and sign-off's
extraction of each corner, takes every eq_clk to core_clk endpoint under
32 ps of hold (25 ps and a margin for the new wires, which the extraction
read does not hold), and inserts the smallest HB*xp67 delay cell (RVT) that
brings the paths through it to 32 ps while setup at SS keeps 40 ps. Fill is
removed, the new cells are legalized with every other cell locked, and
global route reroutes only the nets whose pins changed, whose wires are
destroyed. ``eco/route.tcl`` then runs the detailed router, which keeps the
other nets' wires in its first passes, fills, and writes the database, DEF,
netlist and SPEF into ``build/eco/results/``; ``make eco-layout`` adds the
GDS.

::

    eco: before, ss lead 63.6 lag 99.5, tt lead 28.1 lag 68.1, ff lead 6.3 lag 49.9, setup 16.7 ps, hold 5.0 ps
    eco: round 0, 48 delay cells
    eco: after, ss lead 106.8 lag 99.5, tt lead 60.1 lag 68.1, ff lead 32.3 lag 49.9, setup 16.7 ps, hold 5.0 ps

48 cells went in, one at each endpoint's D pin: 14 HB1xp67, 22 HB2xp67 and
12 HB3xp67, on 20 ``product`` bits, 26 ``product_hit`` bits, ``eq_phase_seen``
and ``overflow``. The least setup at SS through any of them was 159.1 ps
(``product[16]``), and the new cells moved at most 0.8 um in legalization.

Routing
=======

The first detailed route, in the clean clone of run signoff-clean-checkout
with the files of commit b0b6466 copied in, kept the other nets' wires: its
first pass over the whole die ended with 262 markers and the next with 237,
at about 30 GB. In its third pass the router stopped::

    [ERROR DRT-1231] Pin u_pipeline.u_carrier_loop.u_loop_delay.stage\[1\]\[134\]$_DFF_P_/SE does not have access point

That flop is not one that the ECO touched, nor on a net that it rerouted.
``eco/route.sh`` now runs ``eco/route.tcl`` again while the router stops on
DRT-1231, and each new run first removes the wires of every net that an
earlier run named, so that the router routes them with the new nets; it
stops after four runs, or at once on any other error or on a pin named
twice. In run signoff-release-1.1 the first run stopped on the same pin, and
the second, with ``net6480`` (that pin's scan-enable net) routed again,
ended with 276, 237, 236 and then 0 markers. The first run stopped after
16 minutes; the second took 19 (16.8 of them in the router) at 14 threads,
with a peak of 31 GB.

The router changed the wires of 290 nets that the ECO had not named, beside
the 48 new nets, as it cleared the markers around the new cells (a
comparison of the two DEFs' NETS sections; sign-off's frozen check counts
335 nets rerouted). Ten of them are clock nets: eight gated leaf nets of
``u_phase_error``, the leaf ``clknet_leaf_428_core_root_clk_regs`` and the
trunk net ``clknet_4_2_0_core_root_clk_regs``. No clock cell, sink or place
changed (frozen clock_tree), but the arrivals moved by up to 0.4 ps, as the
skew table below shows.

Sign-off
========

Run signoff-release-1.1 is ``make -j 3 signoff SIGNOFF_JOBS=9`` from a clean
checkout of commit c006e3b with an empty build folder: the release layout
and its sign-off as in run signoff-clean-checkout, then the ECO, its views,
``signoff run signoff/lammergeier_sfe_eco.toml --record``, the own checks on
the ECO layout with the crossing tolerance check, and the views comparison
on sign-off's extraction of the ECO layout. The ECO configuration gave::

    SIGNOFF PASS lammergeier_sfe_eco: 29 passed; not applicable: lock, antenna, levels, faults, record

(lock is N/A in a clone, which has no locked limits beside it; the same
configuration in the working tree, on the same layout, passed lock too),
with frozen passing all six kept items (ports, logic, clock_tree,
placement, pins, outline: 0 changes; cells_added 48, cells_removed 0,
cells_moved 0). It needs no ``except`` entry: the delay cells are buffers,
which logic allows, and no start cell moved.

.. list-table:: After the ECO: crossing tolerance on sign-off's extraction of the ECO layout
   :header-rows: 1

   * - Corner
     - core_clk to eq_clk, setup / hold
     - eq_clk to core_clk, setup / hold
     - eq_clk may lead by
     - eq_clk may lag by
   * - SS
     - 302.6 / 99.1 ps
     - 103.0 / 107.3 ps
     - 107.3 ps
     - 99.1 ps
   * - TT
     - 328.5 / 67.6 ps
     - 367.4 / 60.6 ps
     - 60.6 ps
     - 67.6 ps
   * - FF
     - 340.8 / 49.5 ps
     - 509.3 / 32.6 ps
     - 32.6 ps
     - 49.5 ps

``make check-crossing-tolerance`` passes at every corner, with no endpoint
under 25 ps in either direction. The lead at FF is 32.6 ps, against 32.3 on
the estimate before routing; the worst path now starts at
``u_phase_error.error_slot[4]`` and ends at ``product_hit[14]`` through two
AND3 gates and a buffer, with no delay cell on it. The lag at SS is set by
the core_clk to eq_clk hold (99.1 ps); the eq_clk to core_clk setup at SS
went from 103.5 to 103.0 ps. The bad-input twin, with the core_clk leaf over
17 crossing endpoints made a delay cell on the ECO layout, read -70.8 ps of
lead at FF and failed, as it must. On the release layout the same check fails
at FF (6.3 ps of lead, the table before the ECO), so ``make signoff`` runs it
on the ECO layout only.

.. list-table:: Release 1.0.1 and ECO 1 against the release targets (sign-off and own checks)
   :header-rows: 1

   * - Target
     - Release 1.0.1
     - ECO 1
   * - Setup, func, SS
     - +16.7 ps
     - +15.8 ps
   * - Setup, shift, SS
     - +4.499 ns
     - +4.499 ns
   * - Hold, func, SS / TT / FF
     - +20.8 / +12.9 / +5.0 ps
     - +21.2 / +12.9 / +4.8 ps
   * - Hold, shift, SS / TT / FF
     - +8.8 / +6.0 / +5.0 ps
     - +8.9 / +6.1 / +4.8 ps
   * - TT hold, own script, func / shift
     - +12.9 / +6.0 ps
     - +12.9 / +6.1 ps
   * - core_clk skew, SS / TT / FF
     - 76.6 / 72.7 / 72.6 ps
     - 76.2 / 72.4 / 72.4 ps
   * - eq_clk skew, SS / TT / FF
     - 39.1 / 35.4 / 33.5 ps
     - 39.1 / 35.4 / 33.5 ps
   * - core_clk insertion, SS / TT / FF
     - 314.9 / 255.3 / 225.7 ps
     - 314.8 / 255.2 / 225.6 ps
   * - eq_clk insertion, SS / TT / FF
     - 298.8 / 233.9 / 199.4 ps
     - 299.1 / 234.3 / 199.8 ps
   * - core_clk to eq_clk mean insertion, SS / TT / FF
     - 8.8 / 12.1 / 14.7 ps
     - 8.4 / 11.7 / 14.4 ps
   * - Hold and delay cells
     - 5.01% (7,858 cells, 572.8 um2)
     - 5.03% (7,906 cells, 576.3 um2)
   * - SLVT share
     - 7.72% (6,039 of 78,218)
     - 7.72% (6,039 of 78,266)
   * - Static IR drop, VDD / VSS
     - 2.45% / 2.18%
     - 2.45% / 2.18%
   * - Power on the workload
     - 140.6 mW
     - 140.6 mW
   * - DRC, LVS, routing
     - pass
     - pass

The setup at SS lost 1.0 ps and the hold at FF 0.2 ps on paths that carry
no delay cell: the worst setup path (``u_timing_loop.timing_error`` into the
proportional multiplier) and the worst hold path (``u_cross_iq.partial`` to
a scan input) are release 1.0's own, and their wires or their neighbours'
were among those the router changed. The skew and insertion moved by at
most 0.4 ps, since the router changed ten clock nets' wires (above); every
figure stays within its limit.

The hold-cell report on the ECO layout puts 73 cells (5.29 um2, 0.05% of
standard-cell area) under domain crossing, eq_clk to core_clk: the 48 delay
cells and 25 of release 1.0's 27, whose worst path now lies elsewhere for
the other two. The 48 cells are HB1xp67 to HB3xp67 in RVT, so the SLVT
count does not change. The abstract of the ECO layout is release 1.0's
byte for byte. Its Liberty models differ from release 1.0's in about 1,150
table lines each, by at most 1.1 ps at SS, 0.7 ps at TT and 0.6 ps at FF,
and in five pin capacitances by at most 0.004 fF (a comparison of the
files' numbers; sign-off's rebuilt check counts 1% as equal); they are committed under ``views/``,
and release 1.0's under ``views/1.0/``. The views comparison on sign-off's
extraction of the ECO layout passed at every corner in both modes.

Not checked
===========

- The crossing figures are the block's, under its own constraints with the
  block's 10 ps uncertainty; the integration notes' crossing table comes
  from the views comparison under the chip-level constraints, which drive
  the clock pins without a driving cell and read somewhat larger slacks.
- The ECO's own checks read the release flow's logs where they need the
  flow's settings (``TIMING_FLOW_LOGS``); the ECO changes none of them.
- The 25 ps window was measured with one clock moved against the other as a
  whole; a chip-level tree that moved only part of either tree was not
  studied.
