r39: release run of 2.0
========================

Commit 42c9683, from a clean checkout beside the locked limits with an empty build folder, on 15
cores: ``make signoff``, then ``signoff run --release`` of the partition and of the top on that
run's results. The lock now holds the bench of commit a0c9b28, the project's pending list is gone,
and the RTL, flow, constraints, model and limits are those of r34 to r37. The lines of the runs are
in ``runs/r39-release-signoff.txt``.

``make signoff`` took 25.5 minutes, and all 22 of its steps pass. Both levels end SIGNOFF PASS,
the partition with 30 checks and the top with 31, with the lock check passing at both. CI ran from
another clean clone beside the lock at the same time, so the figure is slower than an unshared
run.

Both ``--release`` runs end SIGNOFF PASS, with nothing open:

.. list-table:: Release verdicts of r39
   :header-rows: 1

   * - level
     - verdict
     - mutants, all / control (bars 26 of 30 / 14 of 20)
     - coverage, lines / branches
     - time
   * - partition
     - SIGNOFF PASS, 30 checks
     - 26 of 30 / 19 of 20, the main bench alone
     - 100% / 100% (498 and 197)
     - 388 s
   * - top
     - SIGNOFF PASS, 31 checks, the level check reading the partition's verdict
     - 27 of 30 / 19 of 20
     - 100% / 99.78% (1,254 and 462 of 463)
     - 501 s

The partition's survivors are release 1.1's (7, 11, 15 and 24, control 94), read in
``runs/b03-threshold-bench.rst``. The top's one uncovered branch is the ``else`` of
``rtl/tromso_uih/correlator.sv`` line 113, as in every earlier run.

Layouts and figures
-------------------

The final DEF files of both levels equal r37's byte for byte, and so r34's and r32's. The record
check passes 19 of 19 figures at each level against ``runs/signoff.csv``, and every figure equals
the recorded value within its rounding, so ``signoff.csv`` is not renewed. The hand-off read-back
and flat timing repeat r34's figures to the picosecond:

.. list-table:: Timing of r39 (ns)
   :header-rows: 1

   * - check
     - setup
     - hold
   * - partition sign-off (``func`` slow, fast)
     - +0.987
     - +0.095
   * - top sign-off (``func`` slow, ``shift`` fast)
     - +0.996
     - +0.048
   * - flat, ``func``, slow / typical / fast
     - +0.575 / +2.263 / +2.968
     - +0.206 / +0.129 / +0.087
   * - flat, ``shift``, slow / typical / fast
     - +8.802 / +13.017 / +15.451
     - +0.206 / +0.129 / +0.050

Every hand-off session reads back within 0.000001 ns of sign-off's slack.

CI
--

``make ci`` from a clean clone of 42c9683 beside the lock, with an empty HOME, passed all 12 steps
in 13.2 minutes (789 s). It now runs the lock, design, bench, coverage and mutant groups at both
levels, and the two early sign-off runs again. It ran beside ``make signoff`` above on the same 15
cores.

Not run here
------------

The antenna check in the stricter form (``make antenna-strict top-antenna-strict``) is outside
``make signoff`` and was not repeated. The layouts equal r34's, where it found no item.
