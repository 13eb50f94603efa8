r30 and r31: release 1.1 rebuilt on a new machine
=================================================

The build machine was replaced after run r29, and no build folder was kept. Both runs start from
a clean checkout beside the locked limits with an empty build folder, on 15 cores, with the same
tool versions (``tools/README.rst``).

- Run r30 is ``make signoff`` at commit b0f8ba7, the release 1.1 sources of r29 unchanged, then
  ``signoff run --release`` on the partition and on the ECO configuration.
- Run r31 is the same at commit 5b3385a, which adds the bench test ``event_handler`` to the bench
  patch (``runs/b01-bench-mutants.rst``, section Interrupt handler order) and times both modes flat
  at the typical corner as well (``runs/flat-checks.rst``, section Typical corner).

Both end with every step of ``make signoff`` passing and SIGNOFF PASS in all four sign-off runs,
with nothing open. The routed DEF files of the partition, the 1.0 top and the ECO top of r31 are
byte for byte those of r30, and every figure below equals r29's. The GDS files differ only in
their header's time stamp.

.. list-table::
   :header-rows: 1

   * - figure
     - r29 (6a79cf9)
     - r30 (b0f8ba7)
     - r31 (5b3385a)
   * - ``make signoff`` steps, time
     - 18 of 18, 52.2 min
     - 18 of 18, 23.0 min
     - 18 of 18, 25.4 min
   * - partition, ``make signoff`` and ``--release``
     - PASS 29, PASS 30
     - PASS 30, PASS 30
     - PASS 30, PASS 30
   * - ECO top, ``make signoff`` and ``--release``
     - PASS 31, PASS 32
     - PASS 32, PASS 32
     - PASS 32, PASS 32
   * - sign-off figures in ``signoff.csv`` (17 a level)
     - written by ``--record``
     - all equal
     - all equal
   * - partition setup / hold (sign-off)
     - +1.083 / +0.053 ns
     - +1.083 / +0.053 ns
     - +1.083 / +0.053 ns
   * - ECO top setup / hold (sign-off)
     - +0.311 / +0.091 ns
     - +0.311 / +0.091 ns
     - +0.311 / +0.091 ns
   * - flat ``func`` setup (slow) / hold (fast)
     - +0.457 / +0.053 ns
     - +0.457 / +0.053 ns
     - +0.457 / +0.053 ns
   * - flat ``shift`` setup (slow) / hold (fast)
     - +8.683 / +0.025 ns
     - +8.683 / +0.025 ns
     - +8.683 / +0.025 ns
   * - flat ``func`` and ``shift`` at typical, setup / hold
     - not run
     - +1.903 / +0.118 and +13.099 / +0.118 ns (new sessions on r30's build)
     - +1.903 / +0.118 and +13.099 / +0.118 ns
   * - ``clk_core`` skew, flops / with SRAM clock pins (slow)
     - 0.342 / 0.546 ns
     - 0.342 / 0.546 ns
     - 0.342 / 0.546 ns
   * - ``clk_core`` insertion, any sink / inside a partition (slow)
     - 2.641 / 1.173 ns
     - 2.641 / 1.173 ns
     - 2.641 / 1.173 ns
   * - hold cells, partition / ECO top
     - 1.49% / 0.48%
     - 1.49% / 0.48%
     - 1.49% / 0.48%
   * - ECO bench runs, extended run with ``event_handler``
     - 18 of 18
     - 18 of 18
     - 18 of 18, ``events,event_source,event_handler``
   * - ECO top mutants
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20, the same survivors

The partition's sign-off now counts 30 checks in ``make signoff`` where r29 counted 29, and the ECO
top 32 where r29 counted 31. The difference is the record check, which in r29 had no ECO rows in
``signoff.csv`` to compare with until its ``--record`` run wrote them. The shorter times are the
new machine's.

Between the runs the flow's note on timing views was read again: a partition's view of each
corner must be written in a session of its own, because with several corners loaded the fast
view gets the slow clock-to-output and hides hold misses at the top. The partition's views and the
top's hand-off views are already written one corner a session (``flow/lib/abstract.tcl``,
``flow/lib/handoff.tcl``), and the flat checks time both levels together without the views, so
nothing changed. The project has no pending row to try again.

The verdict lines are in ``r30-release-signoff.txt`` and ``r31-release-signoff.txt``. Not checked
again in these runs: the second mutant draw (``--seed 1``) and the hand-off against the kit's
Liberty 0.1.4, which are as recorded for r29.

After r31 the two four-state bench misses were written into ``tb/pending`` with their figures
(keys of the project's own, ``*:four_state:RUN``, since sign-off's bench check runs Verilator and
passes). With that file in place, ``signoff run --release`` on r31's build ended SIGNOFF PASS again
at the partition (30) and the ECO top (32).
