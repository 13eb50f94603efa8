r65: the release run of 3.3 with the extended cut test
=======================================================

Release run r64 of 39dc500 passed ``make signoff`` but not ``signoff run --release``: the
partition's locked bench caught 25 of the 30 mutants drawn over all modules, against a bar of 26
(``r64-release-3.3.rst``). The draw put mutant 18 on the new cut rule's line
(``rtl/remote_pair/detector_lane.sv`` line 114, ``open_entry[1]`` stuck at 1 in the cut term of
``window_valid``), which drops window entry 1 at every cut. It differs from the design only when
the cut spectrum has a single bin in the window and entry 1 is still a valid bin of the spectrum
before, with no flush step between them, and no run of the locked bench of r64 sent that.

The bench
---------

The locked bench of commit 3e49fe6 gives ``rx_cut_whole`` a second part. Each remote of partition 0
in turn sends alone at one beat per ``clk_rx`` cycle, with the partition at alpha 0 and scale 0x20,
the mask of bin 255 at 0x1000 and ARM = 0x1 before each of two rounds:

- 8 one-bin spectra of bin 255 in the first round and 16 in the second. The arbiter holds each bin
  until the Welch write of the one before is done, so the ingress FIFO fills.
- A whole spectrum of bins 254 and 255, with bin 255 the run's only flagged bin.
- The next spectrum's first beat alone, which leaves the FIFO in the core cycle after bin 255, then
  ``rst_rx_n`` low for 66 ns, which cuts that spectrum.
- STATUS[10:8] must show the request that bin 255 raises.

The RTL, constraints, flow and layouts are those of 39dc500. The run that carries the test at both
levels (``+test=dither,rx_cut_capture,rx_cut_whole``) makes 4,067 comparisons in four states, 54
more than in r64.

Before the release run, ``rx_cut_whole`` alone ran in four states, as ``make bench-four-state``
runs it, on the lane of release 3.3 and on the lane with mutant 18 written in (``checks.rst``,
section Release 3.3):

.. list-table::
   :header-rows: 1

   * - lane
     - 7.1429 ns
     - 8.5106 ns
   * - release 3.3
     - 124 comparisons, 0 mismatches
     - 130 comparisons, 0 mismatches
   * - mutant 18
     - 4 mismatches, one a round ("no request from bin 255")
     - 4 mismatches, one a round

Run
---

r65: ``make signoff`` from a clean checkout of 3e49fe6 beside the lock, with an empty build folder
and ``--record``, in 31 minutes: 26 of 26 steps, SIGNOFF PASS at both levels. Then ``signoff run
--release`` of the partition, started once the partition's whole sign-off run had passed, and of the
top, each with its own ``--out``. Both end SIGNOFF PASS (``r65-release-3.3.txt``)::

    PASS  mutants      2 of 2 items passed, 593 s
    SIGNOFF PASS remote_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS tromso_uih: 31 passed; not applicable: frozen, rebuilt, faults

The final DEFs of both levels equal r64's byte for byte, and every own check of ``make signoff``
prints the same figures as in r64 but the four-state bench's comparison count. The sign-off
figures (power, slack, areas, wire length, endpoints) are r64's.

CI (``.ci/run`` with an empty HOME, from a clean clone of 3e49fe6 beside the lock, the machine
otherwise idle) passed 13 of 13 steps in 14.7 minutes.

Mutants and coverage
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r64
     - r65
   * - partition at the release, all modules / control (bar 26 of 30 / 14 of 20)
     - 25 / 16
     - 26 / 17
   * - partition with the comparison bench (``make signoff``)
     - 27 / 17
     - 28 / 18
   * - top at the release
     - 26 / 18
     - 26 / 18
   * - coverage, lines / branches, partition / top
     - 100 / 100, 100 / 99.60
     - 100 / 100, 100 / 99.60

The extended test catches mutant 18 and, in control logic, mutant 106 (``window_first[0]``
inverted in the first-bin prefix of lane 1). The partition's survivors at the release are mutants 6
(a bit of the peak's configuration read), 11 (a scan bypass select), 15 (the mask macro's write
strobe in its read logic) and 27 (a constant in lane 1's capture slot match), and in control logic
95 (a flush counter bit), 96 (a bit of lane 0's first-bin prefix) and 98 (a capture queue row's
gate enable held open). The top's survivors are those of r64.

Not run
-------

- The stricter antenna deck was not run again; it ran on r63's GDS, whose final DEFs equal r65's
  (no item at either level).
- The partition's release run overlapped the top's whole sign-off run, and the top's release run the
  end of ``make signoff``; the step times in ``r65-release-3.3.txt`` are therefore longer than on an
  idle machine.
