r60 to r62: the four port faults of release 3.1 and the release run of 3.2
============================================================================

Release 3.1 (3ba7c72) showed four faults at its ports on legal input. The bench and reference
model copied from the locked limits carry a test for each, and on the RTL of 3.1 the top's bench
failed 5 of its 18 items::

    fail run/test=rearm,arm_window: ... STATUS after an ARM in the open window (0x000c): expected 0xa03 got 0x20f
    fail run/test=reset_ingress,rx_reset_alone,seed=7: ... tready of remote 0 during rst_core_n: expected 0x0 got 0x1
    fail run/test=reset_apb,event_resets,core_reset_read,period_ns=8.5106: ... tready of remote 0 during rst_core_n: expected 0x0 got 0x1
    fail run/test=reset_all,verilator+rand+reset+2,verilator+seed+11: ... tready of remote 0 during rst_core_n: expected 0x0 got 0x1
    fail run/test=dither,rx_cut_capture: ... rx_cut_capture round 2 (cut at beat 130) RESULT pair 0 entry 0: expected 0xfffffb3a0000034a got 0x0000023300000310

Causes and fixes
----------------

- ARM in an open window. ``capture_control`` held an ARM only while a job ran, so an ARM inside an
  open window armed partitions that never got ``capture_start``, and the window never closed. The
  cycle that decides a start or a freeze had the same gap. An ARM is now held while a job runs,
  while a window is open and in that deciding cycle, and applied when the job is done.
- Cut spectrum. A spectrum cut by ``rst_rx_n`` has no TLAST, so no flush steps follow it and its
  last entries wait ahead of each detector lane's centre until the next spectrum pushes them
  through. A stale bin 128 then raised ``capture_marker`` a few shifts before the next spectrum
  reached the capture point. The lane now keeps a flag of an open spectrum, and the first bin of a
  spectrum that finds it set marks the entries ahead of the centre invalid and does not judge the
  entry that moves into the centre.
- APB read cut by ``rst_core_n``. The reset cleared the reply registers in the same instant as the
  acknowledge, and the APB side's two-flop view of the acknowledge and of the core state could take
  the cleared reply as a normal one. The reply registers now have no reset and load only as an
  access ends, which makes the crossing's stated reason true.
- ``tready`` in a core reset. The rx side saw the core reset only through its two-flop
  synchronizer, and ``tready`` fell an edge after that. The raw core reset now clears that
  synchronizer on assertion, and ``tready`` is the room flop gated by its output. The
  specification states this as the second exception to its reset rule, and ``make clear-arc``
  times the arc from the partition's ``rst_core_n`` pin to its ``tready`` pins against 3.0 ns.

The FIFO unit testbench now checks ``tready`` at every ``clk_rx`` edge of a core reset (it allowed
three), and its release 1.1 reference FIFO and the detector lane's unit reference take the new
rules in marked lines, so that they still compare everything else. The unit proof of the detector
lane pairs and proves 2,251 points.

Runs
----

- r60, ``make signoff`` in the working build folder on the mended RTL (b0a0e7f, with the unit
  testbench of ae0edc7): 23 of 26 steps. Both sign-off runs failed only their record check, which
  the new design's excepted endpoints changed (2,290 against 2,270 recorded in the partition),
  and ``make flat-timing-kit-liberty`` failed at the slow corner::

      func-slow: setup_wns_ns -0.015 setup_tns_ns -0.113 setup_violations 8
      u_pair3/g_detector[0].u_detector.counted[13] -> u_pair3/g_detector[0].u_detector.j1_sum[34]  -0.015 (VIOLATED)

  The path is the judge sum from the neighbour flags, launched by the window's gated subtree
  0.36 ns after the free ``j1_sum`` flops, through a chain of six small rebuffer cells. Trials of
  the partition alone with the kit's Liberty revision read +0.029 ns at 0.2 ns of setup margin
  (r60's layout), +0.125 ns at 0.3 and +0.259 ns at 0.25, with 56.63 to 56.64% utilization. The
  partition's setup is now repaired with 0.25 ns in hand.
- r61, ``make signoff`` in the working build folder at c24f9f7 with ``--record``: 26 of 26 steps.
- r62, the release run: ``make signoff`` from a clean checkout of f6136be beside the lock with an
  empty build folder, with ``--record``, then ``signoff run --release`` of each level. The final
  DEFs of both levels equal r61's byte for byte.

Results (r62)
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - 3.1 (r59)
     - 3.2 (r62)
   * - top bench items passing on the RTL
     - 13 of 18 with the new bench
     - 18 of 18
   * - partition setup / hold, sign-off
     - +0.272 / +0.069 ns
     - +0.365 / +0.081 ns
   * - top setup / hold, sign-off
     - +0.277 / +0.061 ns
     - +0.157 / +0.069 ns
   * - flat ``func`` setup, platform / kit Liberty
     - +0.271 / +0.161 ns
     - +0.155 / +0.127 ns
   * - workload power, partition / top / top's own
     - 24.98 / 105.93 / 6.00 mW
     - 25.29 / 107.30 / 6.14 mW
   * - utilization, partition / top
     - 56.14% / 56.93%
     - 56.64% / 56.47%
   * - hold cells, partition / top
     - 2.94% / 1.17%
     - 2.94% / 1.33%
   * - largest offset from plan
     - 0.137 ns
     - 0.103 ns
   * - mutants at the release, partition / top (of 30, of 20)
     - 26, 17 / 27, 19
     - 26, 17 / 26, 19
   * - ``rst_core_n`` to ``tready``, partition pins, slow / fast
     - not bounded (3 ``clk_rx`` edges)
     - 2.260 / 0.943 ns

The power rises by 1.2% at the partition (25.29 against 24.98 mW) with the new layout. The top's
sign-off setup slack fell to +0.157 ns on its own repair against the kit's Liberty, with flat
timing positive under both revisions. The flat ``clk_core`` insertion at the slow corner rose to
3.059 ns (r59: 2.631 ns, limit 5.1 ns), of which 1.286 ns lie in the top's tree ahead of the
partition pins (r59: 0.935 ns). Its cause was not traced. The skews stay within 0.6 ns, and the
offsets within 0.103 ns of their plan.

Not run or open
---------------

- CI (``.ci/run``, empty HOME) from a clean clone of f6136be beside the lock passed 13 of 13
  steps in 20.2 minutes beside the release run and the antenna checks, and in 16.1 minutes alone.
- The release bench runs take 45 s together at the top and 41 s at the partition, over the 40 s
  that the sign-off command advises for its gate and mutant runs (its own note).
- One of the top's four surviving mutants is in the mended access engine (a configuration start on
  each result read, which repeats the last partition access). No port shows it, and the locked
  bench cannot change.
- The stricter antenna deck ran on r61's GDS, whose final DEFs equal r62's byte for byte
  (``make antenna-strict top-antenna-strict``: 31 rules, no item at either level).
