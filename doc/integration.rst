=================
Integration notes
=================

Lammergeier-SFE is delivered as one hard macro for a single instance per chip.
This note gives what the chip level must provide and may assume. Port
functions and registers are in the interface manual.

Placement and floorplan
=======================

The block is a rectangle of about 2:1, long side east-west. The channelizer
abuts the west edge and the equalizer sits to the east. APB pins are on the
north edge, clocks, resets and test pins on the south edge, with core_clk and
eq_clk on adjacent pins at the middle of that edge.

A 30 x 30 um area at the north-east corner is kept free for the die's process
and temperature monitor. It holds no cells and no block routing below M8, and
no pin lies within 32 um of that corner.

Signals route on M1 to M7. M8 and M9 are left to the top level's power grid.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Requirement at the block pins
   * - core_clk
     - 967.867 ps
     - from the converter PLL
   * - eq_clk
     - 1935.734 ps
     - core_clk divided by two in the clock generator, rising edges aligned
       with core_clk at the pins; the two are timed as synchronous, so any
       skew between them at the pins comes out of the crossing paths' margin
   * - apb_clk
     - 10 ns
     - asynchronous
   * - scan_clk
     - 10 ns
     - test only

Each domain has one scan clock mux at its root, so in scan mode scan_clk
drives all three trees. The block's insertion delay and its core_clk to eq_clk
balance are given in its timing views.

Resets
======

rst_core_n, rst_eq_n and rst_apb_n are active low, asserted asynchronously and
released inside the block through its own synchronizers. They may be released
in any order. After rst_core_n is released the block clears its memories for
256 core_clk cycles, then aligns to the first valid sample. While the core is
held in reset, APB accesses still complete (see the interface manual).

Software start-up
=================

1. Release rst_apb_n and write the staging registers (loop gains, sync
   thresholds, channel enables), or keep their reset values.
2. Release rst_core_n and rst_eq_n. The core loads the staging registers by
   itself after its reset.
3. Start the channelizer. Symbols appear once the block has aligned and the
   loops have acquired; STATUS, SEG_LOCK and FIELD_LOCK show the progress.
4. Later changes are written to the staging registers and take effect on
   APPLY.

The equalizer must return the decision for each symbol on pe_* at least 12
core_clk cycles before the channel's next sample reaches ch_*, which leaves it
at least 18 core_clk cycles after the symbol leaves sym_*.

Test
====

Scan shift runs on scan_clk with scan_mode = 1 and scan_enable = 1. The block
has 16 chains (scan_in[15:0] to scan_out[15:0]) stitched after placement.
Chains pass a lockup latch where they change clock domain. The reset
synchronizer flops are not on the chains; in scan mode the reset ports drive
the domain resets directly.

Power
=====

The block's supply pins are its M7 straps, 0.544 um wide, VDD and VSS in turn 5.4 um
apart, so each net repeats every 10.8 um across the core. Its static IR drop was computed with
every strap fed along its full length, which a top-level M8 grid crossing the
straps at a pitch of a few microns approaches. The second layout (run
signoff-second-pass) gave 2.45% on VDD (17.1 mV) and 2.19% on VSS at TT on a
workload of 142.8 mW, 90.7 mW of it the macros' stated
figures (3 mW for each sync bank and 1.5 mW for each register file), so the
drop of a sparser top grid must fit in what is left of the 3% budget.
