Runs
====

One row for each run that decided something. Timing is at the slow corner (1.08 V, 125 C) with 5%
OCV and the specification's uncertainties. Runs that stop before the clock tree (r01 to r05) have
ideal clocks, so their hold figures are not a verdict; later runs give the worst hold of both
corners on the propagated tree, from the flow's reports or, where marked, from sign-off. Utilization is standard-cell area over core less macros (and, at the
top, less the partitions). Overflow is global-route tracks over capacity. The records below the
table give cause and fix.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - die (um)
     - utilization
   * - r01
     - partition
     - 4ae8249
     - detailed placement
     - +0.899
     - 0
     - -0.905
     - not routed
     - not routed
     - 706,400
     - 1,550.4 x 1,220.9
     - 49.2%
   * - r02
     - top
     - da48a76
     - global route
     - +0.754
     - 0
     - -0.544
     - 20 (spine)
     - not routed
     - not recorded
     - 3,157.0 x 2,838.8
     - 49.5%
   * - r03
     - top
     - 2a91ee2
     - global route
     - -0.012
     - -0.017
     - -0.469
     - 1,867 (spine 1,809, channel 2)
     - not routed
     - 476,427
     - 3,157.0 x 2,763.2
     - 50.1%
   * - r04
     - partition
     - b44d71b
     - detailed placement
     - +0.807
     - 0
     - -0.725
     - not routed
     - not routed
     - 829,683
     - 1,653.1 x 1,304.1
     - 48.9%
   * - r05
     - top
     - 1b822e8
     - global route
     - +0.783
     - 0
     - -0.627
     - 1 (spine), 0 in the channel and margins
     - not routed
     - 472,180
     - 3,362.4 x 2,910.6
     - 49.2%
   * - r06
     - partition
     - ddec4e8
     - GDS
     - +1.099
     - 0
     - +0.116
     - 4 edges of 1 track
     - 0
     - 869,689
     - 1,591.2 x 1,255.0
     - 56.6%
   * - r07
     - top
     - ee92e16
     - GDS
     - +1.353
     - 0
     - +0.085
     - 2 edges of 1 track (spine)
     - 0
     - 510,393
     - 3,288.5 x 2,831.2
     - 45.5%
   * - r08
     - top
     - 8d231b7
     - whole sign-off on r07
     - +0.988 (sign-off)
     - 0
     - +0.098 (sign-off)
     - as r07
     - 26 (NW.b1)
     - as r07
     - 3,288.5 x 2,831.2
     - 45.5%
   * - r10
     - top
     - working tree before c0e7420
     - global route (failed)
     - +0.894
     - 0
     - +0.058
     - 27,935 tracks (margins)
     - not routed
     - 518,341
     - 3,218.9 x 2,810.2
     - 54.7%
   * - r14
     - partition
     - working tree before c0e7420
     - GDS
     - +1.017
     - 0
     - +0.084
     - 3 edges of 1 track
     - 0
     - 854,944
     - 1,581.6 x 1,247.4
     - 56.5%
   * - r16
     - partition
     - c0e7420
     - GDS
     - +1.183
     - 0
     - +0.074
     - 0
     - 0
     - 858,006
     - 1,582.1 x 1,247.4
     - 56.7%
   * - r19
     - top
     - 4cbd92f
     - GDS
     - +1.007
     - 0
     - +0.095
     - 0
     - 0
     - 490,349
     - 3,223.7 x 2,783.8
     - 56.1%
   * - r20
     - both, ``make signoff``
     - 4cbd92f
     - whole sign-off of both
     - partition +0.848, top +0.451 (sign-off)
     - 0
     - partition +0.053, top +0.088 (sign-off)
     - as r16 and r19
     - 0 (top: 1 antenna net)
     - as r16 and r19
     - as r16 and r19
     - as r16 and r19
   * - r21
     - top
     - 58ce0e0
     - GDS
     - +1.022
     - 0
     - +0.092
     - 2 tracks (spine)
     - 0 (OpenROAD antenna check: 0 nets)
     - 492,724
     - 3,223.7 x 2,783.8
     - 56.4%
   * - r22
     - both
     - 071fbe7
     - GDS
     - partition +1.179, top +1.334
     - 0
     - partition +0.040, top +0.093
     - top 1 edge of 1 track (spine)
     - 0
     - 859,449 and 499,593
     - 1,582.1 x 1,247.4 and 3,223.7 x 2,783.8
     - 56.75% and 57.20%
   * - r23
     - both, ``make signoff``
     - 1d0849f
     - whole sign-off of both
     - partition +1.164, top +0.941 (sign-off)
     - 0
     - partition +0.040, top +0.081 (sign-off)
     - as r22
     - 0
     - as r22
     - as r22
     - as r22
   * - r24
     - both, ``make signoff``
     - 6bbef32
     - whole sign-off of both
     - partition +1.164, top +0.629 (sign-off)
     - 0
     - partition +0.040, top +0.085 (sign-off)
     - top 2 edges of 1 track (spine)
     - 0
     - 859,449 and 493,816
     - 1,582.1 x 1,247.4 and 3,223.7 x 2,783.8
     - 56.75% and 56.53%

   * - r25
     - both, development
     - ca87c23 to 5c38c6f
     - fill, no sign-off
     - partition +1.148, top +0.987 (flow, after detailed routing)
     - 0
     - partition +0.069, top +0.083 (flow)
     - 0
     - 0
     - 858,073 and 494,600
     - 1,582.6 x 1,247.4 and 3,224.6 x 2,783.8
     - 56.63% and 56.61% (flow)
   * - r26
     - both, ``make signoff``
     - a5eb68f
     - whole sign-off of both
     - partition +1.083, top +0.888 (sign-off)
     - 0
     - partition +0.053, top +0.086 (sign-off)
     - top 1 edge of 1 track (spine)
     - 0
     - 858,073 and 497,459
     - 1,582.6 x 1,247.4 and 3,224.6 x 2,783.8
     - 56.63% and 56.93%
   * - r27
     - both, ``make signoff``
     - 5c38c6f
     - whole sign-off of both, SIGNOFF PASS
     - partition +1.083, top +0.330 (sign-off)
     - 0
     - partition +0.053, top +0.091 (sign-off)
     - 0
     - 0
     - 858,073 and 494,600
     - 1,582.6 x 1,247.4 and 3,224.6 x 2,783.8
     - 56.63% and 56.61%
   * - r28
     - both, release 1.0
     - 2bb94d5
     - ``make signoff`` beside the lock, then ``--release`` at both levels, all SIGNOFF PASS
     - as r27
     - 0
     - as r27
     - 0
     - 0
     - as r27
     - as r27
     - as r27
   * - r29
     - both, release 1.1 (ECO top)
     - 6a79cf9
     - ``make signoff`` beside the lock with the ECO on the routed 1.0 top, then ``--release`` at
       the partition and the ECO top, all SIGNOFF PASS
     - +0.311 (sign-off, top)
     - 0
     - +0.091 (sign-off, top)
     - 0 (7 adjusted-capacity edges with free tracks in the ECO's incremental route)
     - 0
     - 502,897 (top)
     - as r27
     - partition 56.63%, top 56.84%
   * - r30
     - both, release 1.1 (ECO top)
     - b0f8ba7
     - r29 rebuilt on a new machine: ``make signoff`` beside the lock, then ``--release`` at the
       partition and the ECO top, all SIGNOFF PASS
     - +0.311 (sign-off, top)
     - 0
     - +0.091 (sign-off, top)
     - as r29
     - 0
     - 502,897 (top)
     - as r27
     - partition 56.63%, top 56.84%
   * - r31
     - both, release 1.1 (ECO top)
     - 5b3385a
     - as r30, with the bench's handler test and flat timing at the typical corner, all SIGNOFF
       PASS; layouts equal to r30's
     - +0.311 (sign-off, top)
     - 0
     - +0.091 (sign-off, top)
     - as r29
     - 0
     - 502,897 (top)
     - as r27
     - partition 56.63%, top 56.84%
   * - r32
     - both
     - 8cc053c
     - release 2.0 development: the smaller FIFO and detector judge stages, spare cells, new
       outlines, ``make signoff`` with the partition's mutants and one read-back session failing
     - +0.987 (sign-off, partition)
     - 0
     - +0.048 (sign-off, top)
     - 0
     - 0
     - 718,098 (partition), 504,530 (top)
     - 1,481.8 x 1,168.0; 3,023.0 x 2,651.5
     - partition 56.40%, top 56.04%
   * - r33
     - both
     - ddda4a7
     - release run of 2.0 from a clean checkout: ``make signoff`` SIGNOFF PASS at both levels, 20 of
       21 steps (the hand-off read-back fails); ``--release`` fails at the partition's mutants
       (main bench 24 of 30) and so at the top's level check; layouts equal to r32's
     - +0.987 (sign-off, partition)
     - 0
     - +0.048 (sign-off, top)
     - 0
     - 0
     - as r32
     - as r32
     - as r32
   * - r34
     - both
     - 521deff
     - second release run of 2.0 from a clean checkout, with the read-back reading each level's own
       view after the slacks: ``make signoff`` SIGNOFF PASS at both levels, all 21 steps;
       ``--release`` fails at the partition's mutants alone (main bench 24 of 30) and so at the
       top's level check; layouts equal to r32's
     - +0.987 (sign-off, partition)
     - 0
     - +0.048 (sign-off, top)
     - 0
     - 0
     - as r32
     - as r32
     - as r32
   * - r35
     - both
     - 9e5b3eb
     - check run of ``make signoff`` from a clean checkout, with flat timing in capture mode: SIGNOFF
       PASS at both levels, all 21 steps; layouts equal to r32's
     - +0.987 (sign-off, partition)
     - 0
     - +0.048 (sign-off, top)
     - 0
     - 0
     - as r32
     - as r32
     - as r32
   * - r36
     - both
     - a0c9b28
     - the bench with decisions at the threshold, on r34's netlists and layouts: the partition's
       ``--release`` fails only its lock check (the bench differs from its locked copy), main bench
       26 of 30 mutants; the top's function group passes
     - +0.987 (sign-off, partition)
     - 0
     - +0.095 (sign-off, partition)
     - as r34
     - 0
     - as r32
     - as r32
     - as r32
   * - r37
     - both
     - cea05c9
     - ``make signoff`` from a clean checkout with the new bench and the four-state bench step: 20
       of 22 steps pass; both sign-off runs fail only the lock (the bench differs from its locked
       copy) and, at the top, the level check that reads the partition's verdict; layouts equal to
       r34's
     - +0.987 (sign-off, partition)
     - 0
     - +0.048 (sign-off, top)
     - 0
     - 0
     - as r32
     - as r32
     - as r32

   * - r38
     - both
     - cea05c9
     - timing only, on r37's views and sign-off runs with the kit's cell Liberty (revision 0.1.4):
       the eight hand-off read-back sessions and the nine flat timing sessions; every slack positive
     - +0.330 (flat, func, slow)
     - 0
     - +0.017 (flat, shift, fast)
     - as r34
     - as r34
     - as r32
     - as r32
     - as r32
   * - r39
     - both
     - 42c9683
     - release run of 2.0 from a clean checkout beside the lock: ``make signoff`` passes 22 of 22
       steps, and ``--release`` ends SIGNOFF PASS at both levels (partition mutants 26 of 30 and
       19 of 20 with the main bench alone); layouts equal to r34's
     - +0.987 (sign-off, partition)
     - 0
     - +0.048 (sign-off, top)
     - 0
     - 0
     - as r32
     - as r32
     - as r32
   * - r40
     - partition
     - 42c9683 with the ECO files of the commit that adds this row
     - first trial of the release 2.1 ECO on r39's filled partition: two spare AND2 cells
       reconnected, 0 cells added, removed, moved or resized, 9 nets rerouted, no router
       violation; the ECO configuration's sign-off ends SIGNOFF PASS (30 checks)
     - +0.623 (sign-off, recovery)
     - 0
     - +0.095 (sign-off)
     - 0
     - 0
     - as r32
     - as r32
     - as r32
   * - r41
     - both
     - afd8765
     - release run of 2.1 from a clean checkout beside the lock: ``make signoff`` rebuilds 2.0 and
       applies the partition ECO, 41 of 41 steps; ``--release`` ends SIGNOFF PASS for the ECO
       partition and the top around it (mutants 26 of 30 and 27 of 30); 2.0 layouts equal to r39's
     - +0.623 (sign-off, ECO partition, recovery)
     - 0
     - +0.048 (sign-off, top)
     - 0
     - 0
     - as r32
     - as r32
     - as r32
   * - r42
     - both
     - 95741b8 (2.1 layouts)
     - timing only: the routed 2.1 layouts of r41 at a 7.1429 ns core clock, flat and each level
       alone; 432 flat endpoints fail, 384 of them SRAM reads
     - -0.577 (flat); partition -0.244, top -0.103
     - -61.975 (flat)
     - +0.087 (flat, fast)
     - as r41
     - as r41
     - as r41
     - as r41
     - as r41
   * - r43
     - both
     - af09a08
     - the 2.1 RTL laid out again at 7.14 ns with the 2.1 flow, to GDS
     - partition -0.204, top +0.027 (flow)
     - -16.483 (partition)
     - +0.125 (partition, fast)
     - 0
     - 0
     - 724,728 (partition)
     - 1,479.8 x 1,168.0 (partition)
     - 57.02% (partition)
   * - r44
     - both
     - bc3142b
     - early SRAM read clocks and the trunk delay, synthesis at high effort, scan ports at a third;
       partition sign-off passes all but the record; top at 55.82%
     - partition +0.259 (sign-off), top +0.354 (flow)
     - 0
     - +0.097 (partition, sign-off)
     - 0
     - 0
     - 722,249 / 495,645
     - as r43 / 3,019.2 x 2,651.5
     - 56.82% / 55.82%
   * - r45
     - both
     - 93254f9
     - offsets tuned, top margins 16 um; SIGNOFF PASS at both levels alone; flat ``func`` setup
       -0.783 ns (``rst_rx_n`` at the top's bound) and ``shift`` skew 0.623 ns fail
     - +0.275 / +0.285 (sign-off)
     - 0
     - +0.106 / +0.059 (sign-off)
     - 0
     - 0
     - 721,799 / 501,233
     - 1,479.8 x 1,168.0 / 3,017.3 x 2,651.5
     - 56.79% / 56.25%
   * - r46
     - top
     - 7c63cf0
     - top with the raw resets' 8.5106 ns bound and the scan legs on the trees' latest sinks;
       SIGNOFF PASS
     - +0.439 (flow)
     - 0
     - +0.054 (flow, fast)
     - 0
     - 0
     - 500,970
     - 3,017.3 x 2,651.5
     - 56.03%
   * - r47
     - both
     - 870f59c
     - the review's fixes: paths from ``core_active`` bounded to 3.8 ns (4.11 ns of resolution),
       0.45 ns of hold uncertainty at the synchronizers' first stages in ``shift``; the offset
       table's plan from its placed trees
     - partition +0.273 (flow)
     - 0
     - +0.123 (partition, flow, fast)
     - 0
     - 0
     - 721,405 (partition)
     - 1,479.8 x 1,168.0 (partition)
     - 56.73% (partition)
   * - r48
     - both
     - d63ed7e
     - first release run of 3.0 from a clean checkout: ``make signoff`` 23 of 24 steps, flat clock
       fails (write clock pins 0.3 ns early, 0.615 ns spread; top offset 0.171 ns from plan);
       partition ``--release`` fails on mutants, 25 of 30
     - +0.323 / +0.366 (sign-off)
     - 0
     - +0.106 / +0.110 (sign-off)
     - 0
     - 0
     - 721,411 / 508,640
     - 1,480.3 x 1,168.0 / 3,018.2 x 2,651.5
     - 56.7% / 56.1%
   * - r49
     - both
     - b9d2988
     - write clock pins to the mean arrival, top offset aim -0.45 ns; layouts for the offset
       table's plan
     - +0.271 / +0.159 (flow)
     - 0
     - +0.117 / +0.083 (flow, fast)
     - 0
     - 0
     - as r50
     - as r50
     - 56.75% / 56.06%
   * - r50
     - both
     - b9d2988
     - release run of 3.0 from a clean checkout beside the lock: ``make signoff`` 24 of 24 steps;
       ``--release`` SIGNOFF PASS at both levels; layouts equal to r49's
     - +0.309 / +0.139 (sign-off), flat +0.138
     - 0
     - +0.099 / +0.019 (sign-off), flat +0.052
     - 0
     - 0
     - 721,641 / 501,359
     - 1,480.3 x 1,168.0 / 3,018.2 x 2,651.5
     - 56.75% / 56.06%
   * - r51
     - partition
     - uncommitted
     - clock gates with the judge stages gated too; 22.51 mW; hold cells doubled; judge gates dropped
     - +0.303 (flow)
     - 0
     - +0.115 (flow, fast)
     - 2
     - 0
     - not recorded
     - 1,447.2 x 1,141.6 (core)
     - 56.33%
   * - r52
     - partition
     - uncommitted
     - without the judge-stage gates, growth factor 1.110 and 1.097; 25.39 and 25.29 mW; queue
       packed after the mutant proof failed on its rows
     - +0.297 (flow)
     - 0
     - +0.102 (flow, fast)
     - 2
     - 0
     - not recorded
     - as r53
     - 55.85% and 57.12%
   * - r53
     - both
     - 804952d
     - partition at factor 1.104, sign-off passes but the record (25.01 mW); the top's first layout
       with its gates
     - +0.274 (sign-off) / +0.263 (flow, global route)
     - 0
     - +0.067 (sign-off) / +0.100 (flow)
     - 0 / 2
     - 0
     - 687,139 / not recorded
     - 1,457.3 x 1,149.1 / 2,972.2 x 2,614.5
     - 56.44% / 58.48% (global route)
   * - r54, r55
     - top
     - 2f0aede
     - growth factors 1.123, 1.150 and 1.134 with the reset repeaters
     - +0.152 (flow, routed)
     - 0
     - +0.089 (flow, fast)
     - 0
     - 0
     - not recorded
     - 2,972.2 x 2,625.8
     - 57.56%, 55.61%, 56.43%
   * - r56
     - both
     - f69fbbd
     - ``make signoff`` in the working build: SIGNOFF PASS at both levels (25.01 and 105.91 mW);
       flat clock (average read clock 0.174 ns from plan) and flat timing with the kit's Liberty
       (-0.032 ns, judge sum) fail
     - +0.274 / +0.168 (sign-off), flat +0.166
     - 0
     - +0.067 / +0.041 (sign-off)
     - 0
     - 0
     - 687,139 / 514,640
     - 1,457.3 x 1,149.1 / 2,972.2 x 2,625.8
     - 56.44% / 56.43%
   * - r57
     - both
     - 881c282
     - first run from a clean checkout: 25 of 26 steps, the top's slew on ``scan_mode`` fails
       (2.69 ns against 2.51 ns)
     - +0.272 (sign-off, partition), flat +0.271
     - 0
     - +0.069 (sign-off, partition), flat +0.063
     - 0
     - 0
     - 683,570 / not recorded
     - as r58
     - 56.14% / 56.46%
   * - r58
     - both
     - a71d521
     - release run of 3.1 from a clean checkout beside the lock: ``make signoff`` 25 of 26 steps
       (flat timing with the kit's Liberty -0.015 ns); ``--release`` SIGNOFF PASS at both levels;
       24.98 and 105.93 mW
     - +0.272 / +0.313 (sign-off), flat +0.271
     - 0
     - +0.069 / +0.084 (sign-off), flat +0.084
     - 0
     - 0
     - 683,570 / 514,878
     - 1,457.3 x 1,149.1 / 2,972.2 x 2,625.8
     - 56.14% / 56.46%
   * - r59
     - both
     - 3ba7c72
     - release run of 3.1 from a clean checkout beside the lock: the top's repair and routing read
       the kit's cell Liberty; ``make signoff`` 26 of 26 steps; ``--release`` SIGNOFF PASS at both
       levels; partition layout equal to r58's
     - +0.272 / +0.277 (sign-off), flat +0.271 (kit Liberty +0.161)
     - 0
     - +0.069 / +0.061 (sign-off), flat +0.062
     - 0
     - 0
     - 683,570 / 519,149
     - 1,457.3 x 1,149.1 / 2,972.2 x 2,625.8
     - 56.14% / 56.93%
   * - r60
     - both
     - b0a0e7f
     - ``make signoff`` on the mended RTL in the working folder: 23 of 26 steps (the record of
       both sign-off runs; flat timing with the kit's Liberty -0.015 ns on the judge sum)
     - +0.259 / +0.254 (sign-off), flat kit Liberty -0.015
     - 0
     - +0.080 / +0.106 (sign-off)
     - 0
     - 0
     - 687,360 / 519,380
     - 1,453.9 x 1,145.3 / 2,965.4 x 2,622.5
     - 56.89% / 56.42%
   * - r61
     - both
     - c24f9f7
     - partition setup repaired with 0.25 ns in hand; ``make signoff`` with ``--record`` in the
       working folder: 26 of 26 steps
     - +0.365 / +0.157 (sign-off), flat +0.155 (kit Liberty +0.127)
     - 0
     - +0.081 / +0.069 (sign-off), flat +0.066
     - 0
     - 0
     - 684,339 / 519,864
     - 1,453.9 x 1,145.3 / 2,965.4 x 2,622.5
     - 56.64% / 56.47%
   * - r62
     - both
     - f6136be
     - release run of 3.2 from a clean checkout beside the lock: ``make signoff`` 26 of 26 steps;
       ``--release`` SIGNOFF PASS at both levels; final DEFs equal r61's
     - +0.365 / +0.157 (sign-off), flat +0.155 (kit Liberty +0.127)
     - 0
     - +0.081 / +0.069 (sign-off), flat +0.066
     - 0
     - 0
     - 684,339 / 519,864
     - 1,453.9 x 1,145.3 / 2,965.4 x 2,622.5
     - 56.64% / 56.47%
   * - r63
     - both
     - 39dc500
     - the detector's cut rule limited to the cut spectrum's own entries; ``make signoff`` in the
       working folder without ``--record``: 24 of 26 steps (the record of both sign-off runs)
     - +0.204 / +0.217 (sign-off), flat +0.203 (kit Liberty +0.064)
     - 0
     - +0.086 / +0.054 (sign-off), flat +0.054
     - 0
     - 0
     - 685,907 / 518,955
     - 1,454.4 x 1,145.3 / 2,966.4 x 2,622.5
     - 56.74% / 56.35%
   * - r64
     - both
     - 39dc500
     - release run of 3.3 from a clean checkout beside the lock: ``make signoff`` 26 of 26 steps;
       ``--release`` SIGNOFF FAIL at the partition (mutants 25 of 30, bar 26) and at the top
       (levels); final DEFs equal r63's
     - +0.204 / +0.217 (sign-off), flat +0.203 (kit Liberty +0.064)
     - 0
     - +0.086 / +0.054 (sign-off), flat +0.054
     - 0
     - 0
     - 685,907 / 518,955
     - 1,454.4 x 1,145.3 / 2,966.4 x 2,622.5
     - 56.74% / 56.35%
   * - r65
     - both
     - 3e49fe6
     - release run of 3.3 with the locked bench's second part of ``rx_cut_whole``, from a clean
       checkout beside the lock: ``make signoff`` 26 of 26 steps; ``--release`` SIGNOFF PASS at both
       levels (partition mutants 26 of 30 and 17 of 20); final DEFs equal r64's
     - +0.204 / +0.217 (sign-off), flat +0.203 (kit Liberty +0.064)
     - 0
     - +0.086 / +0.054 (sign-off), flat +0.054
     - 0
     - 0
     - 685,907 / 518,955
     - 1,454.4 x 1,145.3 / 2,966.4 x 2,622.5
     - 56.74% / 56.35%
   * - r66
     - both
     - 7c0a2d4
     - release run of 3.4, the partition's ``shift`` constraints giving the synchronizers' first
       stages ``scan_clk``'s setup uncertainty, from a clean checkout beside the lock: ``make
       signoff`` 26 of 26 steps; ``--release`` SIGNOFF PASS at both levels; final DEFs equal a
       rebuild of 4c88282's
     - +0.204 / +0.217 (sign-off), flat +0.203 (kit Liberty +0.064)
     - 0
     - +0.086 / +0.054 (sign-off), flat +0.054
     - 0
     - 0
     - 685,907 / 518,955
     - 1,454.4 x 1,145.3 / 2,966.4 x 2,622.5
     - 56.74% / 56.35%

Records: r01 in ``r01-partition-placed.rst``, r02 and r03 in ``r02-top-first-route.rst``, r04 in
``r04-partition-fifo32.rst``, r05 in ``r05-top-spine.rst``, r06 in
``r06-partition-routed.rst``, r07 in ``r07-top-routed.rst``, r09 to r16 (the partition's ingress
budgets) in ``r09-partition-ingress-budgets.rst``, r10 to r19 (the top's outline) in
``r10-top-outline.rst``, r20, r21 and r23 in ``r20-first-release-run.rst``. The intermediate
runs r11 to r13, r15, r17 and r18 are in the tables of those records, not in this one. The flat checks across
both levels are in ``flat-checks.rst``. Run r24's sign-off lines are excerpted in
``r24-signoff.txt``. r25 (the recoded detector windows and the balanced scan clock legs) is in
``r25-recoded-window.rst``, r26 to r28 in ``r26-signoff-closure.rst``; r28 is release 1.0, with
its lines in ``r28-release-signoff.txt``. r29 is release 1.1, the ECO on the routed 1.0 top, in
``r29-eco-release.rst``, with its sign-off lines in ``r29-release-signoff.txt``. r30 and r31 rebuild
release 1.1 on a new machine, in ``r31-release-rebuild.rst``, with their sign-off lines in
``r30-release-signoff.txt`` and ``r31-release-signoff.txt``; r31 is the release run of 1.1. Run r27 is the last
``make signoff``; its sign-off lines are in ``r27-signoff.txt``, and ``signoff.csv`` holds its
figures, as written by ``signoff run --record``. The hand-off read-back is in
``handoff-readback.rst``. The bench, mutants and coverage are in ``b01-bench-mutants.rst``. The whole sign-off runs are excerpted
in ``r06-partition-signoff.txt`` and ``r08-top-signoff.txt``. The project's own checks and the runs that showed them failing on a bad
input are in ``checks.rst``. r32, release 2.0's area recovery and new outlines, is in ``r32-area-recovery.rst``, with the comparison testbench and the mutants in ``b02-partition-compare.rst``; r33, the first release run of 2.0, is in ``r33-release-signoff.rst`` with its sign-off lines in ``r33-release-signoff.txt``; r34, the second, in ``r34-release-signoff.rst`` and ``r34-release-signoff.txt``, with the check run r35. r36, the bench change for release 2.0 with its mutants and four-state runs, is in ``b03-threshold-bench.rst``, with its sign-off lines in ``r36-bench-signoff.txt``. r37, ``make signoff`` with that bench, is in ``r37-signoff.txt``. r38, timing with the kit's cell Liberty revision, is in ``handoff-readback.rst``. r39, the release run of 2.0, is in ``r39-release-signoff.rst`` with its lines in ``r39-release-signoff.txt``. r40, the first trial of the release 2.1 ECO, is in ``r40-rx-reset-eco.rst``. The rx reset skew test of release 2.1's unit testbench is in ``b04-rx-reset-skew.rst``. r41, the release run of 2.1, is in ``r41-release-2.1.rst`` with its lines in ``r41-release-2.1.txt`` and its ECO partition in ``r41-remote_pair_eco-routed.png``. r42, release 2.1's layouts timed at 7.14 ns, is in ``r42-release-2.1-at-7p14.rst``; r43 to r46, the 140 MHz layouts, in ``r45-scheduled-offsets.rst``; r47 to r50, the layouts of the review's fixes, the first release run of 3.0 and the release run, in ``r50-release-3.0.rst``, with its lines in ``r50-release-3.0.txt`` and its pictures in ``r50-remote_pair-routed.png`` and ``r50-tromso_uih-routed.png``. r51 to r59, the power recovery of release 3.1, its first release runs and the release run r59, are in ``r59-release-3.1.rst``, with the lines of r58 in ``r58-release-3.1.txt`` and of r59 in ``r59-release-3.1.txt``, and the pictures in ``r58-remote_pair-routed.png``, ``r58-tromso_uih-routed.png`` and ``r59-tromso_uih-routed.png``. r60 to r62, the mended faults of release 3.2 and its release run r62, are in ``r62-release-3.2.rst``, with the lines of r62 in ``r62-release-3.2.txt`` and the pictures in ``r62-remote_pair-routed.png`` and ``r62-tromso_uih-routed.png``. r63 and r64, the cut rule of release 3.3 and its release run r64, are in ``r64-release-3.3.rst``, with the lines of r64 in ``r64-release-3.3.txt`` and the pictures in ``r64-remote_pair-routed.png`` and ``r64-tromso_uih-routed.png``. r65, the release run of 3.3 with the locked bench's extended ``rx_cut_whole``, is in ``r65-release-3.3.rst``, with its lines in ``r65-release-3.3.txt``; its layouts are those of the r64 pictures. r66, the release run of 3.4 with the partition's corrected ``shift`` uncertainty, is in ``r66-release-3.4.rst``, with its lines in ``r66-release-3.4.txt``; its layouts are those of the r64 pictures.
