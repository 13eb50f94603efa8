r33: release run of 2.0
=======================

Commit ddda4a7, from a clean checkout beside the locked limits with an empty build folder, on 15
cores: ``make signoff``, then ``signoff run --release`` of the partition and of the top. The
lines of the sign-off runs are in ``runs/r33-release-signoff.txt``.

``make signoff`` took 25.1 minutes. Both levels end SIGNOFF PASS, the partition with 30 checks and
the top with 31, the lock check passing at both and nothing open. 20 of its 21 steps pass, and the
hand-off read-back fails (below). The final DEF, LEF and netlist of both levels equal run r32's
byte for byte, so every figure of the r32 record holds for r33 (``runs/r32-area-recovery.rst``).

Release verdicts
----------------

- Partition, ``--release``: SIGNOFF FAIL, 29 checks passed and the mutants failed. A release
  counts the main bench alone, which catches 24 of the 30 drawn mutants, 80% against the bar of
  85% (control logic 19 of 20). ``make signoff`` counts the partition comparison testbench as an
  extra bench and catches 28 of 30.
- Top, ``--release``: SIGNOFF FAIL, 30 checks passed, its own mutants among them (27 of 30, 19 of
  20). It fails only the level check, which reads the partition's release verdict.

What stops release 2.0
----------------------

1. The partition's mutants at a release. Three attempts were made. More runs of the locked bench
   (every test with seeds 1 to 3, with the two new survivors on, and a sign-off run with four more
   seeded runs) caught neither new survivor. The partition comparison testbench catches both and
   two old ones, but counts only outside a release. A pending row cannot stand for it, since
   ``make signoff`` passes the check and the command fails a row under which nothing fails. The
   locked bench needs a run whose detector decisions sit at the threshold, at the spectrum edges
   of lane 1 of the tested partition, with a scale whose low nibble is not 0 (for example 0x28 or
   0x13), as the comparison testbench does. That is a change of the locked bench, proposed and not
   made.
2. The hand-off read-back of the partition's ``shift`` setup at the slow corner: 1.254 ns read
   back against sign-off's 1.239 ns, 0.015 ns apart against the check's 0.005 ns, on the path to
   ``capture_count0[3]``. Writing the hand-off SDC in OpenROAD's timer gave the port delays
   sign-off's reference register, and the remaining gap is the two timers' delay of the output
   buffer that drives the port's long wire (0.349 against 0.364 ns). ``make -k handoff-readback``
   on the same build ran every session: the other seven lie within 0.005 ns, and the top's two
   ``shift`` sessions, which ``make signoff`` leaves out after the failure, match sign-off to the
   picosecond.

   Found after this run: the gap lay in the read-back, not between the timers. It read the
   partition's own Liberty view ahead of the first timing update, and the timer then dropped the
   extracted wires of the port nets (Hand-off read-back of run r27, section Release 2.0). From
   commit 265b994 the read-back takes the slacks first, and in run r34 every session matches
   sign-off (``runs/r34-release-signoff.rst``).

Not run here: CI is recorded in the README; the typical-corner Liberty and SPEF views are not read
back, as in earlier releases.
