=====================
Seventh sign-off pass
=====================

The layout of run flow-seventh-pass: a clean clone of commit d579a79, with
the stages before global route taken over from the fifth pass's build of
commit 1090704 (their inputs unchanged, ``runs/flow-seventh-pass.rst``),
built by ``make final`` and ``make -j 6 views FLOW_THREADS=2``.
``make release-views`` then gave the abstract and the three Liberty models,
which commit c7d25de adds under ``views/`` with the open list emptied; no
flow file changed. The same clone, moved to c7d25de, ran
``make -j 3 signoff SIGNOFF_JOBS=9`` on that build: ``make synth`` (which
only copies the netlist that synthesis wrote), the project's own checks, then
one whole ``signoff run signoff/lammergeier_sfe.toml -j 9 --record``, which
wrote ``runs/signoff.csv``.

How it was run
==============

- Before the release of the views, ``signoff run --only
  slack,electrical,clocks`` on the finished database (its own ``--out``)
  found no slew or capacitance miss and the fifth pass's open row unmatched
  (run flow-seventh-pass). The row was taken out before the whole run.
- The lock check is N/A in this clone, which has no locked limits beside it
  to compare; the limits file in ``signoff/`` is the locked one.
- The release run, ``signoff run signoff/lammergeier_sfe.toml --release -j 9``,
  was then made on the same build (about 36 minutes) and ended with::

      SIGNOFF PASS lammergeier_sfe: 29 passed; not applicable: lock, frozen, antenna, levels, faults

  its record check finding the figures within 2% of ``runs/signoff.csv``.

Verdict
=======

The whole run took about 34 minutes at nine jobs and ended with::

    SIGNOFF PASS lammergeier_sfe: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``signoff/pending`` was empty. Every own check passed, and each failed on its
bad input.

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - fifth pass
     - this pass
   * - setup, func, SS
     - +20.8 ps
     - +16.7 ps
   * - hold, func, SS / TT / FF
     - +17.9 / +9.5 / +5.1 ps
     - +20.8 / +12.9 / +5.0 ps
   * - hold, shift, SS / TT / FF
     - +9.0 / +7.3 / +5.1 ps
     - +8.8 / +6.0 / +5.0 ps
   * - slew, worst at SS / TT / FF
     - 0.3073 / 0.3045 / 0.3229 ns (9 pins over at FF)
     - 0.3039 / 0.2832 / 0.2732 ns, no pin over
   * - clock-pin slew, TT
     - 43.3 ps
     - 43.9 ps
   * - core_clk insertion / skew over every sink, SS (own check)
     - 312.2 / 74.6 ps
     - 314.9 / 76.6 ps
   * - hold cells, share of standard-cell area
     - 5.01%
     - 5.01%
   * - standard cells
     - 78,196
     - 78,218
   * - power on the workload, TT
     - 140.6 mW
     - 140.6 mW

Passed: design, bench (12 runs; latency 13 cycles, 18 at worst; symbol rate
1000 per 1000), coverage (lines 99.6%, branches 96.3%), mutants (30 of 30,
20 of 20 in control), gate simulation (24 runs, both netlists, from three
random starts and all ones), size (69,086 cells at synthesis), equivalence
(13,865 registers against the synthesised netlist), structure, RTL match
(14,202 registers proved), crossings (498), placement, macros, grid, routing
(no violation, open or short; 591,890 um of wire, 777,316 vias), power
(140.6 mW, 90.6 mW of it in the macros), IR (2.45% on VDD, 17.2 mV; 2.18% on
VSS, 15.3 mV), DRC (no class beyond a stock block's in 100 of 496 windows;
39,257 markers in 16 stock rules), LVS (the GDS's metal and vias traced to
the cells' pins; the kit has no device-level deck), corners, parasitics,
SDC, constraints, exceptions, slack, clocks (clock-pin slew 43.9 ps at TT;
port skew within its bound), electrical (worst slew 0.3039 ns at SS, no
capacitance miss), rebuilt (the committed LEF and Liberty equal the rebuilt
ones) and goals. Antenna, frozen, levels, faults and record are N/A.

Own checks
==========

``make own-checks``, run by ``make signoff`` on the same build:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - result
   * - four-state reset run
     - 9,455 samples, every control output known
     - pass; the broken copy fails
   * - scan shift simulation
     - 16 chains, 13,851 flops, 2 lockup latches, 0 bits wrong
     - pass; the damaged copy fails on chain 5
   * - TT hold
     - func +12.9 ps, shift +6.0 ps
     - pass; the slowed leaf fails (func -155.1 ps)
   * - clock skew and insertion, SS / TT / FF
     - core_clk skew 76.6 / 72.7 / 72.6 ps, insertion 314.9 / 255.3 /
       225.7 ps; eq_clk skew 39.1 / 35.4 / 33.5 ps, insertion 298.8 / 233.9 /
       199.4 ps; core to eq mean 8.8 / 12.1 / 14.7 ps
     - pass; the slowed eq_clk leaf fails (eq_clk skew 232.7 ps at SS)
   * - hold cells by cause
     - 5.01% (7,858 cells, 572.8 um2)
     - pass; the copy with delay chains fails (16.75%)
   * - SLVT share and utilization
     - SLVT 7.72% (6,039 of 78,218 standard cells); utilization 53.00% at
       the floorplan, 55.31% routed
     - pass; the copy with SLVT swaps fails (30.00%)

At SS every SRAM clock pin lies within the registers' spread: the sync banks
at 294.4 to 309.3 ps, the register files at 243.8 to 270.9 ps, the registers
from 238.3 to 314.9 ps. core_clk's skew rose by 2.0 ps at SS against the fifth
pass, at a register of sync bank 4's read data (314.9 ps), and is 3.4 ps
inside the limit.

Diagnosis
=========

- The fifth pass's slew miss at FF is mended at its cause: global route's
  repair bounds fanout at 64 loads and sizes the split buffers to BUFx10
  (runs flow-sixth-pass and flow-seventh-pass). The sixth pass, with the
  bound but BUFx2 buffers, failed sign-off's slew at SS on 366 pins.
- The ECO now reads its extraction once for each corner. Its view of FF
  hold matched sign-off's (+5.0 ps); the fifth pass's ECO had judged FF
  without any wire.
- Setup lost 4.9 ps from global route to the routed database, and the ECO
  made no setup swap.
