=============================
Lammergeier-SFE interface
=============================

This manual gives what is seen at the ports and registers of
``lammergeier_sfe``. The function behind them, the arithmetic and the reset
cases are in the specification (doc/specification.rst).

Ports
=====

Every input port is registered at once in its clock domain, and every output
comes straight from a register. Active-high signals unless the name ends in
``_n``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Dir
     - Clock
     - Description
   * - west
     - ch_i[11:0], ch_q[11:0]
     - in
     - core_clk
     - complex baseband sample, two's complement, two samples per symbol
   * - west
     - ch_slot[5:0]
     - in
     - core_clk
     - channel of the sample, 0 to 47, incrementing by one per cycle and
       wrapping from 47 to 0
   * - west
     - ch_valid
     - in
     - core_clk
     - the sample is present; when low the channel's sample is taken as zero
   * - east
     - sym_value[9:0]
     - out
     - eq_clk
     - soft symbol, two's complement, pilot removed
   * - east
     - sym_slot[5:0]
     - out
     - eq_clk
     - channel of the symbol
   * - east
     - sym_valid
     - out
     - eq_clk
     - a symbol is presented for this eq_clk cycle
   * - east
     - sym_seg_sync
     - out
     - eq_clk
     - the symbol is the fourth symbol of a segment sync (channel locked)
   * - east
     - sym_field_sync
     - out
     - eq_clk
     - the symbol is the last of a detected PN511 field sync sequence
   * - east
     - sym_lock
     - out
     - eq_clk
     - the channel holds segment lock
   * - east
     - pe_value[9:0]
     - in
     - eq_clk
     - the equalizer's decision for the last symbol of pe_slot, same scale as
       sym_value
   * - east
     - pe_slot[5:0]
     - in
     - eq_clk
     - channel of the decision
   * - east
     - pe_valid
     - in
     - eq_clk
     - a decision is presented for this eq_clk cycle
   * - north
     - apb_clk, rst_apb_n
     - in
     -
     - APB clock and its active-low reset
   * - north
     - apb_psel, apb_penable, apb_pwrite, apb_paddr[11:0], apb_pwdata[31:0]
     - in
     - apb_clk
     - APB3 request
   * - north
     - apb_prdata[31:0], apb_pready, apb_pslverr
     - out
     - apb_clk
     - APB3 response
   * - south
     - core_clk, eq_clk
     - in
     -
     - core clock and the core clock divided by two, edges aligned
   * - south
     - rst_core_n, rst_eq_n
     - in
     -
     - active-low resets of the core_clk and eq_clk domains
   * - south
     - scan_clk, scan_mode, scan_enable
     - in
     -
     - test clock, test mode and shift enable; 0 in functional use
   * - south
     - scan_in[15:0]
     - in
     - scan_clk
     - scan chain inputs
   * - south
     - scan_out[15:0]
     - out
     - scan_clk
     - scan chain outputs (tied low in the RTL, connected by scan insertion)

Port timing budgets against the mean clock arrival at the port registers are
390 ps on ch_*, 970 ps on pe_*, 870 ps on sym_*, and 4.0 ns on apb_* and, in
shift mode, scan_*. Input minimum delays are 0 ns.

Sample input
============

The channelizer presents one sample per core_clk cycle in slot order. The
first valid sample after the clear sweep aligns the block's slot counter.
Samples are taken into the channels 48 cycles after an alignment. A valid
sample whose ch_slot differs from the counter realigns it, sets SLOT_ERROR,
flushes the operations of its own and later samples and starts the 48-cycle
wait again.
ch_slot is ignored while ch_valid is low, so valid gaps never realign.

Symbol output
=============

One symbol at most is presented per eq_clk cycle. Symbols of one channel leave
in the order they were made. The value is the on-time interpolant's in-phase
part less the pilot, and the flags belong to that symbol. Latency from a
channel's sample on ch_* to its symbol on sym_* is at most 18 core_clk cycles
(the limit is 20). Nothing is presented while either the core or the eq_clk
domain is in reset, or during the clear sweep. Each channel has one symbol
turn per 96 core_clk cycles. A channel whose symbol rate is above core_clk/96
makes extra symbols, which are sent only when the buffer holds at most two
symbols, and otherwise dropped and counted in its DROP register.

Decision input
==============

The equalizer returns its decision for a channel's last symbol on pe_value
with pe_valid = 1 for one eq_clk cycle. The block forms the phase error from
it and the quadrature part of that symbol. A decision that reaches the pins at
least 12 core_clk cycles before the channel's next sample is on ch_* is
applied at that sample. Several decisions for one channel before its next
sample add up, saturating. Decisions are ignored while the core or eq_clk
domain is in reset and during the clear sweep.

APB registers
=============

APB3 with wait states. paddr[1:0] is ignored. An address outside the map
gives apb_pslverr = 1 with read data zero, and its write is ignored. Writes to
read-only registers are ignored without an error.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5346_4501
     - identification
   * - 0x004
     - CTRL
     - RW
     - 0
     - write: bit 0 APPLY (1 starts a load of the staging registers into the
       running configuration), bit 1 CLEAR (1 clears SLOT_ERROR, OVERFLOW and
       every DROP count, with the same handshake as APPLY), bit 2 RESTART
       (release 1.2, 1 restarts the channel in bits [13:8], with the same
       handshake). Read: bit 0 LOAD_BUSY (a load or RESTART request is in
       flight)
   * - 0x008
     - STATUS
     - RO
     - 0x4
     - bit 0 SLOT_ERROR (sticky), bit 1 OVERFLOW (sticky), bit 2 CORE_RESET
       (the core domain is in reset), bit 3 SWEEP_BUSY, bit 4 ALIGNED, bit 5
       RESTART_BUSY (release 1.2, a restart is requested or pending)
   * - 0x010
     - TIMING_GAIN
     - RW (staging)
     - 0x00_00_07_A0
     - G1 mantissa [7:0], G1 shift [12:8], G2 mantissa [23:16], G2 shift
       [28:24]; timing loop
   * - 0x014
     - FLL_GAIN
     - RW (staging)
     - 0x10_80_0A_80
     - same layout; pilot frequency loop
   * - 0x018
     - PHASE_GAIN
     - RW (staging)
     - 0x0B_80_03_80
     - same layout; decision-directed phase loop
   * - 0x01C
     - SYNC_CFG
     - RW (staging)
     - 0x0002_0014
     - LOCK_THRESHOLD [5:0] (signed), UNLOCK_THRESHOLD [13:8] (signed),
       SYNC_BIAS [18:16]
   * - 0x020
     - FIELD_CFG
     - RW (staging)
     - 0x180
     - FIELD_THRESHOLD [9:0] (signed)
   * - 0x024
     - POLARITY_CFG
     - RW (staging)
     - 0x400
     - POLARITY_THRESHOLD [12:0] (unsigned)
   * - 0x028
     - CHAN_ENABLE_LO
     - RW (staging)
     - 0xFFFF_FFFF
     - symbol output enable of channels 0 to 31
   * - 0x02C
     - CHAN_ENABLE_HI
     - RW (staging)
     - 0x0000_FFFF
     - symbol output enable of channels 32 to 47 in [15:0]
   * - 0x040
     - SEG_LOCK_LO
     - RO
     - 0
     - seg_lock of channels 0 to 31
   * - 0x044
     - SEG_LOCK_HI
     - RO
     - 0
     - seg_lock of channels 32 to 47 in [15:0]
   * - 0x048
     - FIELD_LOCK_LO
     - RO
     - 0
     - field_lock of channels 0 to 31
   * - 0x04C
     - FIELD_LOCK_HI
     - RO
     - 0
     - field_lock of channels 32 to 47 in [15:0]
   * - 0x100 + 4 s
     - DROP[s], s = 0 to 47
     - RO
     - 0
     - [7:0] dropped extra symbols of channel s, saturating at 255

Bits that the Fields column does not name read 0, except in the staging
registers, which read back the whole word written. The running configuration
is a copy of them in the core domain, loaded by APPLY and after every core
reset. The response (apb_pready) is registered, so every access has at least
one wait state. A read of the staging registers has exactly one and is never
held by a load in flight. Lock bits are level bits synchronized into apb_clk
one by one, so a read of SEG_LOCK_LO during lock changes can mix old and new
bits of different channels. A DROP read takes a snapshot of the counter in the
core domain by a request and acknowledge, and apb_pready stays low until it
returns.

RESTART (release 1.2) gives one channel the initial state of the clear sweep
while the other channels run on, as the specification describes under Channel
restart. The write waits behind a load in flight as APPLY does, and never on
channel traffic. RESTART_BUSY reads 1 from the completion of the write until
the restart has been carried out. A read of SEG_LOCK or FIELD_LOCK that
follows a read of STATUS with RESTART_BUSY = 0 returns the restarted channel's
lock state from its marked operation or a later one. In releases 1.0 and 1.1,
CTRL ignores bits 2 and [13:8] and STATUS bit 5 reads 0.

apb_prdata is registered beside apb_pready and changes only on the edge that
raises apb_pready. A completed read loads its read data, and a completed write
loads zero. The value is held through idle cycles, whatever the other APB
inputs carry while apb_psel is low, and through the setup phase and wait states
of the next transfer, so the data of a read can be taken at any time until the
next transfer completes. While the APB domain is in reset apb_prdata is zero,
and it stays zero after the release until a read completes.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a staging write or APPLY while a load is in flight
     - apb_pready stays low until the load has been acknowledged, then the
       write completes (an APPLY then starts a new load)
   * - a DROP read while a snapshot or a load is in flight
     - apb_pready stays low until the earlier transfer ends, then the
       snapshot is taken
   * - APPLY, CLEAR or a DROP read while CORE_RESET reads 1
     - completes at once; APPLY and CLEAR do nothing (the load after the
       core reset applies the staging registers), DROP reads zero. A transfer
       already waiting when CORE_RESET rises completes then; a DROP read among
       them returns zero, or the count if its snapshot returned first, or, where
       the core reset meets the capture of the snapshot, the count with any
       of its bits cleared. The APB side sees a core reset only when
       CORE_RESET reads 1, a few apb_clk cycles after rst_core_n falls
   * - two decisions for one channel before its next sample
     - both are added into the channel's phase-error entry
   * - a decision in the cycle that the channel's entry is consumed
     - kept for the channel's next sample
   * - a slot mismatch during the clear sweep
     - ignored; the counter is loaded only after the sweep
   * - an extra symbol against a buffer holding three or four symbols
     - dropped, DROP[s] counts it
   * - an on-time symbol against a full buffer
     - dropped, OVERFLOW is set
   * - CLEAR and a drop in the same cycle
     - the count clears and the new drop is not counted
   * - RESTART while a load or another RESTART is in flight
     - apb_pready stays low until the earlier request has been acknowledged,
       then the write completes and its request starts
   * - a staging write, APPLY, CLEAR or a DROP read while a RESTART request is
       in flight
     - waits as it does behind a load
   * - RESTART with APPLY, CLEAR or both in one write
     - one request carries them all. The configuration loads and the flags
       clear before the marked operation, so the restarted channel starts
       with the new configuration
   * - RESTART of a channel above 47 (bits [13:8] from 48 to 63)
     - completes with one wait state and apb_pslverr = 1. Nothing of the
       write is done, APPLY and CLEAR in it included, and no load is waited
       for
   * - RESTART of a channel that is pending
     - changes nothing, and the channel is restarted once. A request that
       reaches the core on the edge that clears the channel's pending bit
       restarts it once more
   * - RESTART of a disabled channel
     - the channel restarts like any other. It still sends no symbol, and
       its lock bits follow the restart
   * - RESTART while the core is in reset (CORE_RESET = 1)
     - completes at once and does nothing, because the sweep that follows
       gives every channel the initial state
   * - a core reset while a restart is pending or its request is in flight
     - the request is cancelled, the pending and FRESH masks clear,
       RESTART_BUSY falls, and the sweep restarts every channel
   * - RESTART in the first cycle after CORE_RESET falls, or during the clear
       sweep
     - the write waits behind the load that follows the core reset, or joins
       it when both start on one edge. The channel's first operation that
       takes effect carries out the restart, and as it starts from the
       initial state anyway only RESTART_BUSY shows it
   * - RESTART while ALIGNED = 0, or with no samples since the sweep
     - the write completes and the restart stays pending, with
       RESTART_BUSY = 1, until the channel has an operation that takes
       effect. Samples with ch_valid = 0 after alignment still run the
       operations and do not hold a restart back
   * - a slot load that flushes the marked operation
     - the flushed operation writes nothing, the pending bit stays set, and
       the channel's next operation that takes effect is marked
   * - RESTART while the eq_clk domain is in reset, or in its first cycle
       after the release
     - carried out as usual. Symbols made while rst_eq_n is low are
       discarded with all others
   * - an APB reset while restarts are pending
     - the core keeps its pending restarts and carries them out, and
       RESTART_BUSY shows them after the release. A RESTART whose request is
       still up when the APB domain enters reset is carried out or dropped,
       and either outcome is allowed
   * - RESTART in the first APB transfer after rst_apb_n is released
     - completes normally
   * - a decision for the channel's last symbol before the restart
     - added into the channel's phase-error entry with that symbol's
       quadrature part, and consumed by the marked operation or a later one

Reset
=====

.. list-table::
   :header-rows: 1

   * - Reset
     - Reset ends on
     - First transfer accepted after release
   * - rst_core_n
     - core_clk edge 4
     - The clear sweep takes edges 5 to 260. The first valid sample
       registered from ch_* on edge 260 or later loads the slot counter, and
       samples are taken from the 48th edge after it. Decisions are taken
       from the first eq_clk edge after core_clk edge 260.
   * - rst_eq_n
     - eq_clk edge 4
     - Symbols resume on the first eq-aligned core edge after both sides are
       free, which for an eq reset alone is the core edge of eq_clk edge 5.
       Symbols whose sample is registered from ch_* on or after the tenth
       core_clk edge before that edge are sent. Decisions are taken from
       eq_clk edge 5.
   * - rst_apb_n
     - apb_clk edge 4
     - A transfer whose setup phase is on edge 5 or later completes normally,
       and a transfer that starts earlier waits with apb_pready low and
       completes after it.

Edges are counted in the domain's own clock from the rise of its reset pin,
the first edge after the rise being edge 1. A rise inside the recovery window
of the first synchronizer flop can delay the end of the reset, and every edge
that follows from it, by one edge of that clock.
