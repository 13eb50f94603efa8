r34: second release run of 2.0
==============================

Commit 521deff, from a clean checkout beside the locked limits with an empty build folder, on 15
cores: ``make signoff``, then ``signoff run --release`` of the partition and of the top. It differs
from r33 (commit ddda4a7) in the hand-off read-back, which reads a level's own Liberty view only
after it has taken the slacks (commit 265b994), and in the list of open items, which moved from
``tb/pending`` to ``signoff/pending``. The lines of the sign-off runs are in
``runs/r34-release-signoff.txt``.

``make signoff`` took 25.4 minutes, and all 21 of its steps pass. Both levels end SIGNOFF PASS,
the partition with 30 checks and the top with 31, the lock check passing at both and nothing open.
The final DEF files and the partition's netlist equal those of r32 and r33 byte for byte, and the
sign-off figures equal r33's, so every figure of the r32 record holds for r34
(``runs/r32-area-recovery.rst``). The GDS files differ from r33's only in the date in their header
(first difference at byte 18).

Hand-off read-back
------------------

All eight timing sessions lie within 0.000001 ns of sign-off's worst slacks, the partition's
``shift`` setup at the slow corner included (1.239 ns, 0.015 ns apart in r33). The cause of r33's
gap lay in the read-back's order of reading, not in the hand-off files (Hand-off read-back of run
r27, section Release 2.0).

.. list-table:: Hand-off read-back in r34, worst slack, read back and sign-off alike (ns)
   :header-rows: 1

   * - session
     - setup
     - hold
   * - partition, ``func``, slow
     - 0.987
     - 0.385
   * - partition, ``func``, fast
     - 2.136
     - 0.095
   * - partition, ``shift``, slow
     - 1.239
     - 0.385
   * - partition, ``shift``, fast
     - 2.337
     - 0.095
   * - top, ``func``, slow
     - 0.996
     - 0.206
   * - top, ``func``, fast
     - 2.921
     - 0.087
   * - top, ``shift``, slow
     - 10.980
     - 0.206
   * - top, ``shift``, fast
     - 16.378
     - 0.048

Release verdicts
----------------

- Partition, ``--release``: SIGNOFF FAIL, 29 checks passed and the mutants failed. The main bench
  catches 24 of the 30 drawn mutants, 80% against the bar of 85% (control logic 19 of 20), with
  the same verdict for every mutant as in r33. The survivors are numbers 7, 11, 15 and 24 (release
  1.1's), 25 and 26 (the reworked detector arithmetic of lane 1) and, in the control draw, 94.
- Top, ``--release``: SIGNOFF FAIL, 30 checks passed, its own mutants among them. It fails only
  the level check, which reads the partition's release verdict.

What stops release 2.0
----------------------

The partition's mutants at a release, alone. Three attempts were made, as recorded in r33: more
seeded runs of the locked bench, a sign-off run with four more seeded runs, and the partition
comparison testbench, which catches both new survivors (28 of 30) but counts only outside a
release. The stopper stands as the project's own row ``*:release_mutants:remote_pair`` in
``signoff/pending``, with its figure and cause; the sign-off command takes one list of open items
and no row of the mutants check itself, which ``make signoff`` passes. The change that the
locked bench needs is proposed in the README, under Open items.

Stricter antenna check
----------------------

After the run, ``make antenna-strict top-antenna-strict`` (commit c54605e) ran the
kit's antenna deck in the stricter form of ``flow/check/antenna_strict.py`` on r34's final GDS of
both levels, with ``ANTENNA_GDS`` naming them (two threads each). Both report no item: the
partition in 8.9 minutes, the top in 17.2 minutes, 31 rules each. A copy of the top's GDS without
its 1,148 ``sg13g2_antennanp`` cells (the 1,144 diodes beside the partition pins and four of the
router's repair) reports 120 items and fails: 16 on Metal3, 20 on Metal4 and 28 each on Metal5,
TopMetal1 and TopMetal2 (rule Ant.b, the ratio without a diode).

Check run r35
-------------

Run r35 is ``make signoff`` from a clean checkout of commit 9e5b3eb beside the locked limits, with
the capture sessions of flat timing and the stricter antenna targets in place. It took 21.1
minutes, and all 21 steps pass, with SIGNOFF PASS at both levels (partition 30 checks, top 31). The
final DEF files equal r34's byte for byte. Flat timing ran nine sessions, the capture sessions with
the figures above (section Capture mode of the flat-check record). ``--release`` was not run again,
since the RTL, the bench and the sign-off configurations are r34's.

Not run here: CI is recorded in the README; the typical-corner Liberty and SPEF views are not read
back, as in earlier releases.
