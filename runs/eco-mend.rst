=================================================================
ECO 3: the derotator's signed index and shift hold behind gates
=================================================================

Release 1.1 carries two faults in the files that its layout is built from.
ECO 3 mends both as one change on release 1.1's database, signed off with its
own configuration (``signoff/lammergeier_sfe_eco3.toml``) as release 1.1.1.

The derotator's index
=====================

``sfe_derotator`` declares ``carry_q`` as ``logic signed [1:0]`` and reads
``choice_q[2'(carry_q + 2'sd1)]`` for ``y_q`` and ``y_first_q``. A size cast
keeps the signedness of its operand (IEEE 1800-2017, 6.24.1), so for a carry
of +1 the index is 2'sb10, which is -2, and a read outside the array's range
returns X (7.4.6). Verilator and the synthesis front end take the bits as
unsigned, so the bench, coverage, mutants and gate simulation never saw it.
``eco/mend/rtl.patch`` writes both reads as
``choice_q[2'($unsigned(carry_q + 2'sd1))]``. An audit of every element
select, part-select and shift amount in ``rtl/`` and in the lines that ECO 2's
patches add, from Verilator's syntax tree at TAPS = 6, 7 and 8 and from a
scan of the sources, found no other index whose expression is signed and
narrower than 32 bits or can be negative; the rest are integer loop
variables, genvars and constants, all non-negative. ECO 2's patches need no
change and still apply, to the frozen RTL and on top of the mend alike.

The RTL is frozen, so the mend is a patch that ``make`` applies to a copy in
``build/eco3/source/`` (``eco/source.py``, shared with ECO 2). The copy,
synthesised with the release's settings (``make eco3-synth``), gives 68,922
cells against the release's 69,086: the front end had made the out-of-range
read a wider multiplexer. Rebuilding the release from a mended ``rtl/`` would
therefore change its layout, and the copy's netlist is ECO 3's reference for
equivalence instead.

A four-state run under traffic (``checks/traffic_x``, ``make
check-traffic-x``) releases the three resets, waits out the clear sweep and
then drives a valid sample on every core_clk cycle, slots 0 to 47 with random
I and Q, while it reads the status, lock and DROP registers over APB. From
the first sym_valid on, every sym_* output, the APB outputs and scan_out
must be known on every core_clk cycle for 8,000 cycles, at least three
quarters of one symbol per eq_clk cycle must leave, and STATUS must end
aligned. On the mended copy::

    traffic_x: 4039 symbols (0 segment syncs, 0 field syncs), 170 APB reads, STATUS 0x00000010 at the end
    traffic_x: PASS, 4039 symbols seen and every output known in all 8078 core cycles checked

Its twin, ``make check-traffic-x-fault``, runs the same bench on the frozen
RTL, which must fail::

    traffic_x: sym_value unknown at 666.860 ns, 100.658 ns after the first symbol
    traffic_x: apb_prdata unknown at 853.659 ns, 287.456 ns after the first symbol
    traffic_x: FAIL, sym_value unknown first at 666.860 ns, 9464 unknown samples in 8078 cycles

sym_valid, sym_slot and the flags stayed known on the frozen RTL, and only
241 symbols left in the same cycles.

Shift hold behind the clock gates
=================================

Scan insertion puts the SE pin of each of the 48 clock gates of the
phase-error store on scan_enable, beside the SE pins of the 13,851 scan
flops. The shift constraints held scan_enable at 1 by case analysis on the
port, and OpenSTA passes no clock edge through an ICG whose SE is held at 1,
so the 768 flops behind the gates were unclocked in shift. The scan links
into them and out of them had no hold or setup check in sign-off, in the TT
hold check or in the chip-level shift constraints; only the flow's own view
of shift, with scan_enable freed, timed them, on the flow's extraction. On
the placed release database, 885 SI pins had no hold check in shift: the
768 gated flops and the first ungated flop after each run of them.

``constraints/shift_clock_gates.sdc``, read after ``constraints/shift.sdc``,
moves the case analysis from the port to the SE pins of the scan flops and
gives scan_enable the scan ports' budget, so the gates' SE pins see a timed
scan_enable and pass scan_clk. Nothing else is driven by scan_enable, so no
other check changes, and with it every one of the 13,851 SI pins has a hold
check. Sign-off's shift mode reads both files (the design settings that
every configuration shares), as do the TT hold check and the clock tree
check, and ``flow/views.tcl`` appends the file to each chip-level shift SDC.
The flow itself still reads ``constraints/shift.sdc`` alone, with its own
view of shift, so the frozen releases rebuild as before; the models are
written and compared with scan_enable freed as they were, so the committed
views do not change. The TT hold check now fails on any SI pin without a
hold check, and its twin ``make check-tt-hold-gates-fault``, which reads
``constraints/shift.sdc`` alone, must fail by naming the gated flops.

The hold stage
==============

The flow repaired these links on its own extraction, so ECO 3 first times
them on sign-off's. ``eco/mend/hold.tcl`` (``make eco3-hold``) reads release
1.1's database with sign-off's extraction at SS, TT and FF in one session,
finds the SI pins that ``constraints/shift.sdc`` alone leaves without a hold
check, reads ``constraints/shift_clock_gates.sdc``, and reports the worst
hold into those pins and into the 48 clock gates' SE pins at each corner.
It fails if any of them is short of the 5 ps that the flow's shift hold
rounds keep, since the layout would then need a repair round. On release
1.0.1's database, with the extraction of the same sign-off command, it read::

    links behind the gates, 885 pins: ss 32.7 ps tt 17.7 ps ff 8.2 ps
    clock-gate enables, 48 pins: ss 728.8 ps tt 559.1 ps ff 469.3 ps
    short of 5.0 ps: 0

and the worst shift hold over every endpoint stayed at +8.8, +6.0 and
+5.0 ps at SS, TT and FF, as sign-off had read it before without these
links. On release 1.1's database (run eco-mend)::

    links behind the gates, 885 pins: ss 32.5 ps tt 17.5 ps ff 8.1 ps
    clock-gate enables, 48 pins: ss 728.8 ps tt 559.1 ps ff 469.3 ps
    short of 5.0 ps: 0

No link is short, so ECO 3 adds no cell and its layout is release 1.1's,
cell for cell and wire for wire. The sign-off configuration names release
1.1's database, GDS and views, keeps ports, netlist, clock tree, placement,
pins and outline against it, and takes the mended copy's synthesis as the
reference for equivalence.

Sign-off
========

Run eco-mend built release 1.0.1 and ECO 1 on an empty build folder with the
committed scripts (``make synth views``, then ``make eco-layout`` and ``make
eco-views``), and reproduced both: release 1.0.1's views equal
``views/1.0/`` and release 1.1's equal ``views/`` byte for byte. ECO 1's
first detailed route was killed for lack of memory while the release's own
sign-off ran beside it; that sign-off was stopped, and the second route
ended with 0 markers after the DRT-1231 rerun, as in run
signoff-release-1.1. ``signoff run signoff/lammergeier_sfe_eco3.toml
--record`` then gave::

    SIGNOFF FAIL lammergeier_sfe_eco3 (not signed off): 29 passed; failed: rebuilt; not applicable: antenna, levels, faults, record

The views check ran while release 1.1's views were still being written and
found no models. Run alone afterwards (``--only rebuilt``), it passed 4 of 4.
Every other check passed, among them equiv (13,865 registers proved against
the mended copy's synthesis), rtl (14,202 registers against the mended
RTL), bench, coverage and mutants (30 of 30, 20 of 20) on the mended copy,
gate simulation, frozen (0 changes in ports, netlist, clock tree,
placement, pins and outline), DRC, LVS and IR drop.

.. list-table:: Release 1.1's layout, before and after the shift constraints
   :header-rows: 1

   * - Figure
     - Run signoff-release-1.1
     - Run eco-mend
   * - Setup, func, SS
     - +15.8 ps
     - +15.8 ps
   * - Hold, func, SS / TT / FF
     - +21.2 / +12.9 / +4.8 ps
     - +21.2 / +12.9 / +4.8 ps
   * - Hold, shift, SS / TT / FF
     - +8.9 / +6.1 / +4.8 ps, without the links behind the gates
     - +8.9 / +6.1 / +4.8 ps, every link
   * - SI pins without a hold check in shift
     - 885 of 13,851
     - 0
   * - TT hold, own check, func / shift
     - +12.9 / +6.1 ps
     - +12.9 / +6.1 ps
   * - core_clk skew, SS / TT / FF
     - 76.2 / 72.4 / 72.4 ps
     - 76.2 / 72.4 / 72.4 ps
   * - Power, workload
     - 140.6 mW
     - 140.6 mW

The own checks (``make eco3-own-checks``, timing on sign-off's extraction)
passed: scan shift through all 16 chains, the reset and traffic runs on the
mended copy, TT hold in both modes with every SI pin timed, skew and
insertion, hold cells, SLVT share and the crossing tolerance. Each twin
failed as it must, ``check-tt-hold-gates-fault`` with 885 SI pins untimed
and ``check-traffic-x-fault`` on the frozen RTL.

Not run: a clean-checkout ``make signoff``, and whole sign-off runs of the
configurations of releases 1.0.1 and 1.1 under the new shift constraints.
