b04: rx reset skew test for release 2.1
=======================================

The unit testbench's rx_reset_alone test showed the stale entry of the 2.0 ingress FIFO and passed
the patched one. It left out three cases that the design review names as open (section Release
2.1 rx reset fix, R9 and R11): ``core_active`` resolving a cycle late, ``rst_rx_n`` reaching the
FIFO's two sides at different times, and pointers past row 7 when the reset comes. A new test,
``rx_reset_skew``, adds them. It is part of ``eco/rx_reset_test.patch`` and runs in
``make eco-rx-reset`` and ``make eco-rx-reset-base`` beside rx_reset_alone, each test in a run
of its own per seed.

What the test models
--------------------

The design FIFOs now take ``rst_rx_n`` through one delay per side. The rx side's delay sits in
front of a reset synchronizer of their own, whose output clears the write side and the rx side's
synchronizers. The core side's delay feeds ``rx_reset_raw_n``, which in release 2.1 also clears
``u_rx_reset_sync``. The reference FIFOs still see the pin, and in every other test both delays
are 0.

- Skew. The core side lags the rx side by -3.0 to +3.0 ns in steps of 0.75 ns. Each side's delay
  stays inside the partition's 3.0 ns bound of the raw reset (specification, section Reset of
  one domain alone), with the part that both sides share drawn at random. The clear-to-output
  delay of the flops is not modelled, since the RTL has none.
- Late ``core_active``. Where its input (``rx_reset_seen_n``) changed less than 1 ns before a core
  edge, the bench forces ``core_active`` to its old value at that edge on half of the chances, at
  random, and releases it 0.1 ns later. The released variable keeps that value until the flop's
  next edge. In release 2.1 only the new clear moves that input between edges, so the model acts
  on the patched FIFO alone.
- Pointers. Each reset follows 8 to 72 beats of traffic since the last release, with pops at 100,
  50 or 25 percent, so the write pointer can hold any of the 48 codes in either lap. The FIFO can
  also be full (up to 24 entries pending).
- Judgement. Every pop is judged as in rx_reset_alone, against a record of the beats accepted
  since the last release. No stale or duplicate entry may leave. No pop may come at the second
  core edge after the core side's clear, or at the third where ``core_active`` resolved late at the
  first. This is stricter than the 4 ns rule of the specification, because the clear arrives
  within 3.0 ns of the pin here.
- Offsets. The resets come after the last write (0 to 45 ns) and after the drain (0 to 20 ns), in
  1.06 ns steps with a random offset inside each step. That gives 124 trials per lag and 1,116
  resets per seed.

The test fails if ``core_active`` never resolved late, or if no reset met the pointer in the second
lap or after the wrap.

The rx_reset_alone test itself is unchanged. The judge it shares with the new test now names the
running test in its messages and has the one extra edge, which rx_reset_alone never sets. A process placed ahead of the bench's
sequence changes the seeds of the processes after it, so the new processes follow the sequence.
With that, rx_reset_alone on seeds 1 to 4 and the eight default tests on seed 1 give the same
logs as before, except for source line numbers. The first stale line of rx_reset_alone now cites
line 887 instead of 875.

Results on the patched FIFO
---------------------------

``make eco-rx-reset`` passes for seeds 1 to 4 (18 s for all eight runs)::

    rx_reset_skew: rx resets alone 1116 at core side lags of -3.00 to +3.00 ns, pops checked 77738, stale pops 0, late pops 0
    rx_reset_skew: late core_active 123 of 248 edges inside the aperture, 31 pops at the core edge after a late one
    rx_reset_skew: write pointer at the assertion in rows 8 to 23 of the first lap 267, second lap 423, wrapped 426; up to 24 entries pending

.. list-table:: rx_reset_skew on the patched FIFO
   :header-rows: 1

   * - seed
     - resets
     - pops checked
     - late ``core_active`` (of chances)
     - pops after a late one
     - pointer at the reset, first lap / second lap / wrapped
     - run time (s)
     - result
   * - 1
     - 1,116
     - 77,738
     - 123 of 248
     - 31
     - 267 / 423 / 426
     - 6.2
     - pass
   * - 2
     - 1,116
     - 79,725
     - 147 of 264
     - 32
     - 243 / 430 / 443
     - 4.7
     - pass
   * - 3
     - 1,116
     - 77,600
     - 118 of 232
     - 25
     - 290 / 415 / 411
     - 6.2
     - pass
   * - 4
     - 1,116
     - 77,387
     - 120 of 244
     - 28
     - 272 / 435 / 409
     - 3.7
     - pass

Each seed simulates about 1.07 ms. The run times were taken with other jobs running on the machine.

The late model does change what the FIFO does. In a copy of the bench without the extra edge,
seed 1 fails with 31 pops at the second core edge. These are the 31 pops that the passing run
counts at the edge after a late ``core_active``.

Results on the 2.0 FIFO
-----------------------

``make eco-rx-reset-base`` passes, so every seed of both tests shows the stale entry. Rx_reset_skew
fails on all four seeds, at every lag, and also because ``core_active`` never resolved late (its
input moves only at core edges in 2.0).

.. list-table:: The released 2.0 FIFO
   :header-rows: 1

   * - seed
     - rx_reset_alone stale / late pops
     - rx_reset_skew stale / late pops
     - rx_reset_skew errors
   * - 1
     - 28 / 150
     - 28 / 561
     - 618
   * - 2
     - 38 / 158
     - 59 / 598
     - 717
   * - 3
     - 22 / 140
     - 42 / 576
     - 661
   * - 4
     - 30 / 152
     - 40 / 564
     - 645

The first failure of seed 1 is a late pop, and its first stale entry follows::

    ERROR: build/eco/src/tb/unit/tb_ingress_fifo.sv:138: rx_reset_skew: lane 0 core cycle 174: pop 11.149 ns
      after the rx reset, at core edge 2, data 06cfdeb2507, reads not blocked by the second core edge (lag -3.00 ns,
      rx side 3.000 ns, core side 0.000 ns, write anchor on lane 0, offset 0.10 ns, 62 beats, pops 50%)
    ERROR: build/eco/src/tb/unit/tb_ingress_fifo.sv:887: rx_reset_skew: lane 0 core cycle 9547: stale entry popped
      20.023 ns after the rx reset, at core edge 3, data 02d36d26eea, an entry already popped, 0 written entries
      pending (lag -3.00 ns, rx side 3.000 ns, core side 0.000 ns, drain anchor on lane 0, offset 5.51 ns, 21 beats,
      pops 100%)

Beyond the bound
----------------

The same test was run on the patched FIFO with the lag pushed past the bound through the plusargs
``+skew_lag_min``, ``+skew_lag_max`` and ``+skew_lag_step``. These were probe runs only, not part of any
target. Beyond 3.0 ns the rx side's delay is 0 and the core side's equals the lag.

.. list-table:: Probe runs on the patched FIFO, 124 trials per lag
   :header-rows: 1

   * - lags (ns)
     - seeds
     - trials with a stale pop
   * - +3.5 to +7.5, 0.5 steps
     - 1 to 4
     - none
   * - +7.0 to +7.7, 0.1 steps
     - 1 to 3
     - none
   * - +7.8, +7.9, +8.0
     - 1 to 3
     - 2, 2 and 3 of 372
   * - +8.0 to +10.0, 0.5 steps
     - 1 to 4
     - 38 of 2,480, 0 to 4 of 124 at each lag and seed
   * - -10.0 to -3.5, 0.5 steps
     - 1 and 2
     - none

This matches R1. A stale pop needs ``core_active`` to fall no earlier than the third core edge
after the rx side's clear, so the core side must lag by more than one core period less the 1 ns
aperture, about 7.5 ns. The first failure came at +7.8 ns::

    rx_reset_skew: lane 1 core cycle 119378: stale entry popped 17.301 ns after the rx reset, at core edge 2,
      data 0a3b87b8a47, an entry already popped, 0 written entries pending (lag +7.80 ns, rx side 0.000 ns,
      core side 7.800 ns, write anchor on lane 0, offset 32.72 ns, 24 beats, pops 100%)

Weaknesses
----------

- The failing window is narrow. About 1 trial in 160 fails at +7.8 to +8.0 ns and 1 in 65 at +8.0
  to +10.0 ns, so a pass with 124 trials per lag supports the argument but does not measure the
  margin. The margin
  comes from R1's argument, which the probe confirms.
- The clear-to-output delays and the spread of the write side's clear across its flops are not
  modelled. Every write-side flop clears at once, when the bench's synchronizer output falls.
- The release is shifted by the same delays as the assertion. Runt pulses (R7), ``rst_core_n``,
  and both resets together are not part of this test.
- The late model only holds the old value for one cycle. It gives no unknown value and no longer
  resolution, and it ignores the 3.39 ns of slack of R9.
- The model acts in this project's simulator only. In the second simulator the test builds and
  runs, but the late model never triggers, so it fails on its own check ("core_active never
  resolved late").
- A stale pop is counted twice among the errors, once by the test's judge and once by the bench's
  general scoreboard.
