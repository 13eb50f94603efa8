r26 to r28: both levels to SIGNOFF PASS, and release 1.0
========================================================

Both runs are ``make signoff`` from a clean checkout: r26 of a5eb68f, r27 of 5c38c6f with
``SIGNOFF_RECORD=--record``. They carry the recoded detector windows and the balanced scan clock
legs of r25.

r26
---

The partition passed every check (28, none open), the RTL register check among them, which had
failed on the reversed ``window_valid`` pairing since r20. The top failed two:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
           u_correlator.u_result_writer.read_data[15]$_DFF_PN0_/Q 305.8 fF (at most 300)
   FAIL  record       18 of 19 items passed
           fail setup_slack_ns: 0.88797, recorded as 0.62858 (within 0.17)

Sign-off extracts at 1.12 times the nominal capacitance for the slow corner, and the flow's second
design repair at the top had held the limit on its own estimate. That repair now keeps the
capacitance limits with 20% to spare. The record check compares with ``runs/signoff.csv``, which
held r24's figures; r27 wrote new ones.

The top's global route of r26 still left one gcell edge one track over, in the spine's lowest row
beside the south partitions' north edge at (1,750, 1,260) um, where the partitions' edge takes a
track of each horizontal layer. With the adjustment of the spine's horizontal layers Metal3 and
Metal5 at 0.1 in place of 0.15 the route ends with no edge over capacity; detailed routing has no
marker either way.

r27
---

Both levels SIGNOFF PASS (partition 28 checks, top 29), and all 16 steps of ``make signoff`` pass
in 39.4 minutes. The sign-off lines are in ``r27-signoff.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - r24
     - r26
     - r27
   * - partition verdict
     - OPEN (rtl:registers)
     - PASS
     - PASS
   * - top verdict
     - OPEN (levels)
     - FAIL (electrical, record)
     - PASS
   * - partition setup / hold (ns)
     - +1.164 / +0.040
     - +1.083 / +0.053
     - +1.083 / +0.053
   * - top setup / hold (ns)
     - +0.629 / +0.085
     - +0.888 / +0.086
     - +0.330 / +0.091
   * - flat setup / hold, ``func`` (ns)
     - +0.629 / +0.040
     - +0.561 / +0.053
     - +0.474 / +0.053
   * - flat hold, ``shift`` fast (ns)
     - +0.040
     - +0.008
     - +0.024
   * - flat skew over all flops in ``shift``, slow / typical / fast (ns)
     - 0.663 / 0.429 / 0.332
     - 0.353 / 0.208 / 0.224
     - 0.343 / 0.195 / 0.211
   * - sign-off ``clock_skew_ns``, top
     - 0.631
     - 0.336
     - 0.327
   * - top global route overflow
     - 2 edges
     - 1 edge
     - 0

The r24 shift figures are from the flat clock script as extended later, run on r24's sign-off
runs. The top's worst setup in r27 is the scan input ``scan_in[24]`` to the first flop of its
chain in ``func``, against the default port budget; its functional paths keep +0.47 ns flat.

Flat hold in ``shift`` at the fast corner is the thinnest figure. Its paths are the crossings from
the core side into the rx synchronizers' first stages of the partitions, which ``shift`` times as
one clock. The balanced legs put the rx tree's mean 0.12 ns after the core tree's at the fast
corner, against 0.01 ns before, and the partitions pad those stages for 0.3 ns of extra hold
uncertainty in ``shift``, which leaves +0.024 ns.

r28, release 1.0
----------------

r28 is ``make signoff`` from a clean checkout of 2bb94d5 beside the locked limits, then
``signoff run signoff/NAME.toml --release`` at both levels. The commits after 5c38c6f change
records, documents and the bench's record only, so the layouts are r27's. ``make signoff`` took
36.7 minutes and ended with both levels SIGNOFF PASS (partition 30 checks passed, top 31), the
lock and record checks passing now that the lock lies beside the checkout and ``signoff.csv``
holds r27's figures, and all 16 steps passing. Both release runs ended SIGNOFF PASS with nothing
open. A comparison of the two runs' reports and flat figures found all 202 figures equal. The
lines are in ``r28-release-signoff.txt``.
