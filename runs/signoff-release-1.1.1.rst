==============================================================
Sign-off of releases 1.0.1, 1.1 and 1.1.1 in one make signoff
==============================================================

Release 1.1.1 is release 1.1's layout under ECO 3 (``runs/eco-mend.rst``):
the derotator's index mended in a patched copy of the RTL, and the shift
links of the 768 flops behind the 48 clock gates timed by
``constraints/shift_clock_gates.sdc``. Run eco-mend signed off ECO 3's
configuration, but its views check ran while the views were being built,
and the configurations of releases 1.0.1 and 1.1 were not run again in
full under the new shift constraints. This run does both, in one command.

How it was run
==============

At commit 0f21b17, in the build folder of run eco-mend, one command::

    make -j 3 signoff SIGNOFF_JOBS=8

No step was run by hand. Run eco-mend had built that folder from empty:
release 1.0.1 to GDS and views, and ECO 1 on it, whose views equalled the
committed ones byte for byte. Between the scripts that built it and commit
0f21b17, no file that the flow or ECO 1's layout stages read has changed,
so ``make`` redid no layout stage. It redid the hold-cell reports of both
views folders, which run every time, and every own check and sign-off run. This is not a clean-checkout run: on this machine (15 cores
at 2 GHz) the release flow alone took about three hours in run eco-mend,
and a whole clean-checkout ``make signoff`` takes about eight (about three
for release 1.0.1, one to two for ECO 1's layout, and this run's 223
minutes), which does not fit a session.

Commit 0f21b17 also makes ECO 1's and ECO 3's stages copy sign-off's
extraction only when it differs from the copy they hold beyond the SPEF's
``*DATE`` line (``eco/spef_same.sh``). Before it, the release's sign-off run,
which writes its extraction afresh, made ``make`` route ECO 1 again. In
this run ``build/eco/start/`` kept the copy from run eco-mend, and ECO 1's
database and GDS kept their dates.

.. list-table:: Steps (dates of each step's last report, 24 December)
   :header-rows: 1

   * - Step
     - Finished
   * - start
     - 14:43
   * - release 1.0.1: hold-cell report and own checks
     - 15:09
   * - release 1.0.1: sign-off
     - 15:58
   * - ECO 1 (release 1.1): hold-cell report, then sign-off
     - 16:46
   * - ECO 1: own checks and the views comparison
     - 17:10
   * - ECO 3 (release 1.1.1): hold stage, then sign-off
     - 18:04
   * - ECO 3: own checks
     - 18:26

The whole command took 223 minutes, from 14:43 to 18:26, and exited 0.
``signoff run signoff/lammergeier_sfe_eco3.toml --release -j 6 --out
build/signoff/eco3-release`` ran beside the ECO 1 sign-off, from 16:14 to
17:07.

Verdicts
========

::

    SIGNOFF PASS lammergeier_sfe: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS lammergeier_sfe_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS lammergeier_sfe_eco3: 30 passed; not applicable: antenna, levels, faults, record

and with the release bars on release 1.1.1's configuration::

    SIGNOFF PASS lammergeier_sfe_eco3: 31 passed; not applicable: antenna, levels, faults

Every own check passed and every twin failed as it must, for each of the
three layouts (``make own-checks``, ``make eco-own-checks`` with the
crossing tolerance, ``make eco3-own-checks`` with the four-state run under
traffic). The views comparison of release 1.1's models with its layout on
sign-off's extraction passed, largest difference 1.3 ps (SS, func,
scan_out[1] output setup), and its twin with the unfitted models failed
with 3,270 differences.

Figures
=======

Sign-off's figures, on its own extraction, with the shift mode read through
``constraints/shift_clock_gates.sdc``: the flops behind the clock gates are
clocked in shift, and scan_enable is timed into the gates' SE pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Release 1.1
     - Release 1.1.1
   * - Setup, func, SS
     - +16.7 ps
     - +15.8 ps
     - +15.8 ps
   * - Hold, func, SS / TT / FF
     - +20.8 / +12.9 / +5.0 ps
     - +21.2 / +12.9 / +4.8 ps
     - +21.2 / +12.9 / +4.8 ps
   * - Setup, shift, SS
     - +4.242 ns (scan_enable into a clock gate's SE)
     - +4.247 ns (the same)
     - +4.247 ns (the same)
   * - Hold, shift, SS / TT / FF
     - +8.8 / +6.0 / +5.0 ps
     - +8.9 / +6.1 / +4.8 ps
     - +8.9 / +6.1 / +4.8 ps
   * - Timed endpoints, exceptions
     - 58,799, 21
     - 58,799, 21
     - 58,799, 21
   * - TT hold, own check, func / shift
     - +12.9 / +6.0 ps, 0 of 13,851 SI pins untimed
     - +12.9 / +6.1 ps, 0 untimed
     - +12.9 / +6.1 ps, 0 untimed
   * - core_clk skew, SS / TT / FF
     - 76.6 / 72.7 / 72.6 ps
     - 76.2 / 72.4 / 72.4 ps
     - 76.2 / 72.4 / 72.4 ps
   * - Hold and delay cells
     - 5.01%
     - 5.03%
     - 5.03%
   * - Crossing tolerance, lead / lag, FF
     - not run (the release's own checks hold no crossing tolerance check)
     - 32.6 / 49.5 ps
     - 32.6 / 49.5 ps
   * - Power, workload
     - 140.6 mW
     - 140.6 mW
     - 140.6 mW

Against runs signoff-release-1.1 and signoff-clean-checkout, the timed
endpoints rose from 58,751 to 58,799 (the 48 clock gates' SE pins) and the
exceptions from 20 to 21, and setup in shift at SS fell from +4.50 ns to
+4.24 ns, since scan_enable into the gates now binds. Every other
figure in ``runs/signoff.csv`` is unchanged. Shift hold over every endpoint
is the same as before the links behind the gates were timed: those links
keep +32.5 / +17.5 / +8.1 ps at SS / TT / FF on release 1.1's layout
(ECO 3's hold stage of run eco-mend). ``make`` kept that stage's result in
this run, since this run's extraction of release 1.1 equals the one it read
but for the date line.

Not run
=======

- A clean-checkout ``make signoff`` (see How it was run).
- The crossing tolerance check on release 1.0.1's own layout; its figures in
  the README stay those of run signoff-clean-checkout.
