===================
Fifth sign-off pass
===================

The layout of run flow-fifth-pass: a clean clone of commit 1090704 in an
empty build folder, built by ``make final`` and ``make -j 6 views
FLOW_THREADS=2``. ``make release-views`` then gave the abstract and the three
Liberty models, which commit 1fe99b5 adds under ``views/`` with the open list;
no flow file changed. The same clone, moved to 1fe99b5, ran
``make -j 3 signoff SIGNOFF_JOBS=9`` on that build: ``make synth`` (which
only copies the netlist that synthesis wrote), the project's own checks, then
one whole ``signoff run signoff/lammergeier_sfe.toml -j 9 --record``, which
wrote ``runs/signoff.csv``.

How it was run
==============

- Before the whole run, ``signoff run --only slack,electrical,clocks`` on the
  finished database (its own ``--out``) found that the fourth pass's open row
  (the clock-pin slew at a lockup latch) no longer fails, and a new slew miss
  at FF. The list was rewritten before the whole run: that row out, one row
  for the slew at FF in.
- The lock check is N/A in this clone, which has no locked limits beside it
  to compare; the limits file in ``signoff/`` is the locked one.

Verdict
=======

The whole run took about 42 minutes at nine jobs and ended with::

    SIGNOFF OPEN lammergeier_sfe (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, antenna, levels, faults, record

The one open item is the row of ``signoff/pending``. Every own check passed,
and each failed on its bad input. The block is not signed off.

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - fourth pass
     - this pass
   * - setup, func, SS
     - +16.9 ps
     - +20.8 ps
   * - hold, func, SS / TT / FF
     - +19.5 / +11.1 / +4.4 ps
     - +17.9 / +9.5 / +5.1 ps
   * - hold, shift, SS / TT / FF
     - +8.6 / +7.4 / +4.4 ps
     - +9.0 / +7.3 / +5.1 ps
   * - slew pins over, SS / TT / FF
     - none (worst 0.3021 ns at SS)
     - none / none / 9 (worst 0.3073 / 0.3045 / 0.3229 ns)
   * - clock-pin slew, TT
     - 91.0 ps at scan_lockup_0_0/CLK
     - 43.3 ps, no pin over
   * - core_clk insertion / skew over every sink, SS (own check)
     - 325.7 / 86.6 ps
     - 312.2 / 74.6 ps
   * - hold cells, share of standard-cell area
     - 5.22%
     - 5.01%
   * - standard cells
     - 78,543
     - 78,196
   * - power on the workload, TT
     - 140.7 mW
     - 140.6 mW

Sign-off's own lines for the item that is open::

    fail  slew/func/FF: 9 pins over; worst _099165_/A2 0.3229 ns (at most 0.32), _099141_/A2 0.3229 ns (at most 0.32)
    fail  slew/shift/FF: 9 pins over; worst _099165_/A2 0.3229 ns (at most 0.32), _099141_/A2 0.3229 ns (at most 0.32)

Passed: design, bench (12 runs; latency 13 cycles, 18 at worst; symbol rate
1000 per 1000), coverage (lines 99.6%, branches 96.3%), mutants (30 of 30,
20 of 20 in control), gate simulation (24 runs, both netlists, from three
random starts and all ones), size (69,086 cells at synthesis), equivalence
(13,865 registers against the synthesised netlist), structure, RTL match
(14,202 registers proved), crossings (498), placement, macros, grid, routing
(no violation, open or short; 591,620 um of wire, 776,543 vias), power
(140.6 mW, 90.6 mW of it in the macros), IR (2.45% on VDD, 17.2 mV; 2.18% on
VSS, 15.3 mV), DRC (no class beyond a stock block's in 100 of 496 windows;
39,217 markers in 16 stock rules), LVS, corners, parasitics, SDC,
constraints, exceptions, slack, clocks (clock-pin slew 43.3 ps at TT; port
skew within its bound), rebuilt (the committed LEF and Liberty equal the
rebuilt ones) and goals. Antenna, frozen, levels, faults and record are N/A.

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
     - func +9.5 ps, shift +7.3 ps
     - pass; the slowed leaf fails (func -155.4 ps)
   * - clock skew and insertion, SS / TT / FF
     - core_clk skew 74.6 / 70.8 / 70.9 ps, insertion 312.2 / 252.9 /
       223.5 ps; eq_clk skew 39.1 / 35.4 / 33.5 ps, insertion 298.7 / 233.9 /
       199.4 ps; core to eq mean 7.1 / 10.6 / 13.5 ps
     - pass; the slowed eq_clk leaf fails (eq_clk skew 230.8 ps at SS)
   * - hold cells by cause
     - 5.01% (7,858 cells, 572.8 um2)
     - pass; the copy with delay chains fails
   * - SLVT share and utilization
     - SLVT 7.73% (6,041 of 78,196 standard cells); utilization 53.00% at
       the floorplan, 55.30% routed
     - pass; the copy with SLVT swaps fails (30.00%)

At SS every SRAM clock pin now lies within the registers' spread: the sync
banks at 292.9 to 306.7 ps (bank 4 at 304.0 ps), the registers from 237.6 to
312.2 ps.

Diagnosis
=========

- The core_clk skew miss of the fourth pass is mended at its cause: no macro
  clock pin is fed from a leaf net any more (run flow-fifth-pass), and
  sync bank 4 arrives beside its neighbours.
- The clock-pin slew miss of the fourth pass is mended: global route left
  chain 0's lockup latch where the stitch put it, and every clock pin reads
  under 60 ps at TT.
- The new miss is one high-fanout net at FF (run flow-fifth-pass, Electrical):
  9 of the 89 load pins of net3699, driven by one BUFx10 SLVT buffer, read
  0.3229 ns against 0.32 ns. The same pins read 0.3045 ns at TT and pass at
  SS. The ECO swaps flavours only, and the driver is already SLVT, so the
  miss needs the net split before routing; that was not tried in this pass.
- Setup lost 0.8 ps from global route to the routed database, and the ECO
  made no setup swap.

Hold-cell report
================

``build/flow/views/lammergeier_sfe_hold_cells.rpt`` on this layout, FF, both
modes, extracted parasitics; the table part::

    cause                                         cells       um2   share  worst slack
    domain crossing                                  27      1.97   0.02%
      core_clk to eq_clk                              0      0.00   0.00%
      eq_clk to core_clk                             27      1.97   0.02%       8.8 ps
      apb_clk to core_clk                             0      0.00   0.00%
      core_clk to apb_clk                             0      0.00   0.00%
    SRAM pins                                      3911    285.11   2.49%
      address                                       161     11.74   0.10%       8.7 ps
      enable                                         41      2.99   0.03%       9.9 ps
      data in                                      3709    270.39   2.36%       7.8 ps
      write mask                                      0      0.00   0.00%
      read data                                       0      0.00   0.00%
    scan shift                                     3463    252.45   2.21%
      chain link within core_clk                   2959    215.71   1.89%       6.0 ps
      chain link within eq_clk                      134      9.77   0.09%      15.0 ps
      chain link within apb_clk                     139     10.13   0.09%      12.8 ps
      chain link across domains                       0      0.00   0.00%
      lockup latch                                    0      0.00   0.00%
      scan_in                                        50      3.65   0.03%      47.2 ps
      scan_out                                        0      0.00   0.00%
      scan_enable                                     1      0.07   0.00%       1.2 ps
      core_clk to apb_clk on scan_clk               135      9.84   0.09%       8.2 ps
      apb_clk to core_clk on scan_clk                45      3.28   0.03%      10.5 ps
    same-domain functional                          457     33.32   0.29%
      apb_clk input port to register                154     11.23   0.10%      20.6 ps
      core_clk register to register                 148     10.79   0.09%       7.6 ps
      core_clk input port to register               105      7.65   0.07%       9.7 ps
      eq_clk input port to register                  49      3.57   0.03%      16.8 ps
      eq_clk register to register                     1      0.07   0.00%      21.1 ps
    total                                          7858    572.85   5.01%

The hold cells fell from 8,214 to 7,858, most of them at the SRAM data inputs
(3,882 to 3,709), since bank 4's clock no longer arrives a stage late.
