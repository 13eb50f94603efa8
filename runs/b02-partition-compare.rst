b02: partition comparison testbench and the mutants of release 2.0
==================================================================

Commit 460a6a7. The locked bench caught 24 of the partition's 30 drawn mutants (bar 26) and 19 of 20
in control logic. Release 1.1's four survivors (``runs/b01-bench-mutants.rst``) are still drawn,
and the rework of the detector's judge stages drew two new ones in lane 1:

- 25, the constant of the masked add ``counted[...] ? 34'(window_average[...]) : 34'd0`` with bit 8
  inverted, so that a neighbour that is not counted adds 256 to the sum S;
- 26, bit 19 of S stuck at 1 in ``S x scale[3:0]``, which raises the threshold by 2^19 x
  scale[3:0].

The bench's decisions are never close to the threshold, and most of its runs use a scale of 0x20,
whose low nibble is 0. Every bench test (workload, saturation, traffic, repeat, skew, rearm) with
seeds 1 to 3 passed with either mutant on, and a sign-off run with four more seeded runs of the
locked bench still caught 24.

The partition comparison testbench (``tb/unit/tb_remote_pair_compare.sv``, ``make unit-compare``)
runs the partition beside its release 1.1 RTL. The reference is a generated copy
(``tb/unit/reference/make_reference.sh``) in which every module carries the suffix ``_v1_1``, so a
mutant of the design cannot reach it. Every output is compared on every falling edge of its clock.
Traffic stays inside the interface document's limits. Each of 24 rounds writes CONTROL (scales
0x28, 0x13, 0x2f, 0xff, 0x20 and random ones) and mask words, arms and starts a capture, and sends a
restart spectrum whose averages equal its powers, with probes just above, just below and exactly
at scale x mean, in bins 0 to 8, in the last 9 bins and every 9 to 24 bins, and spectra cut to
tails, heads and 1 to 3 bins. Lists, averages, peaks, masks and the whole snapshot are read back.
One run resets the ingress during a capture, and one starts from random register values.

.. list-table::
   :header-rows: 1

   * - run
     - core cycles
     - comparisons
     - mismatches
   * - ``+seed=1``
     - 85,709
     - 130,521
     - 0
   * - ``+seed=2 +ingress_reset``, ``+seed=3`` from a random start
     - about 86,000 each
     - about 130,000 each
     - 0

Sign-off takes it as an extra bench. With it the partition catches 28 of 30 (25, 26, 7 and 24
caught, each by all three runs) and 19 of 20; design, bench and coverage still pass. The two
survivors are release 1.1's ``reset_synchronizer.sv:24`` (scan mode only) and ``sram_1p_512x16.sv:16``
(a write-through value that no reader samples), and the control survivor the flush count of lane 1
(two extra idle steps that change no flag). At a release sign-off counts the main bench alone, which
stays at 24.

The bench was seen to fail: with mutant 25 or 26 every run ends BENCH FAIL (26 in round 1 with
``capture_count1 0/1``), and a scratch copy of the detector with ``>=`` in place of ``>`` fails at
``capture_count0 3/2`` in round 0.

Weaknesses: flags are visible only through capture (the first 16 of capture spectrum 0 and the
trigger), the FIFO only within specified traffic, scan not at all; a fault that release 2.0 shares
with release 1.1 passes; and the bench compares values that the interface leaves undefined (read
data after a write, snapshot words past the count), which match because those units are unchanged.
