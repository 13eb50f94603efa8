r51 to r59: power recovery and release run of 3.1
=================================================

Release 3.0's workload power (run r50) was 44.17 mW a partition and 199.08 mW for the top, of which
22.41 mW the top's own. Registers were 62% of the partition's power and 73% of the top's own, and a
register that is clocked and holds took about 5.5 uW (specification, Release 3.1 power plan). The
plan put clock gates on the registers that mostly hold and wrote the peak word only for a higher
code. ``flow/check/power_units.py`` gives the tables below from sign-off's power of each instance.

r51 to r55: trials
------------------

- r51, partition with gates on the windows, the judge stages J1 to J4, the capture queue and lists
  and the channels: 22.51 mW (-49%). The hold cells doubled (1,609 against 677), since the window's
  shift register lost its multiplexers, and the outline's growth factor rose from 1.070 to 1.110
  (58.6% at global route with the old factor, 56.33% with the new one). The judge-stage gates
  leave stale data after a reset right after a shift, and the unit proof then left 244 points
  unproven; they were dropped (design review P1), which gives back 2.3 mW.
- r52, without the judge-stage gates: 25.39 mW, 55.85% routed; with the factor at 1.097, 25.29 mW
  and 57.12%. The mutants' proof of no effect could not model the capture queue's rows, now written
  on 16 clocks, as a memory (``$mem_v2``), and a FIFO mutant proved harmless in 3.0 survived; the
  queue became a packed vector of flops.
- r53, the partition at a factor of 1.104: 56.44% routed, setup +0.274 ns and hold +0.067 ns in
  sign-off, 25.01 mW, every sign-off check passing but the record; and the top's first layout with
  its 30 gates at the old factor, 58.48% at global route.
- r54 and r55, the top at factors of 1.123 (57.56%), 1.150 (55.61%) and 1.134 (56.43%, setup
  +0.152 ns and hold +0.089 ns after routing). The spine moves in whole rows of 3.78 um, about one
  point of utilization each.

r56 and r57: first release runs
-------------------------------

r56 was ``make signoff`` in the working build folder on the layouts of r53 and r55. Both sign-off
runs ended SIGNOFF PASS (partition 25.01 mW, top 105.91 mW), and two own checks failed:

- ``make flat-clock``: ``offset at u_pair0/u_average.u_macro/A_CLK -0.924 ns, planned -0.750 ns``
  in every partition. The flow had placed it at -0.823 ns against its level's mean; its tap on the
  trunk lies a millimetre from the macro. The flow now aims that pin at -0.65 ns, with the plan
  unchanged.
- ``make flat-timing-kit-liberty``: ``func`` setup -0.032 ns at the slow corner on four endpoints,
  ``g_detector[0].u_detector.counted[8]`` to ``j1_sum[15]`` in ``u_pair3``, +0.166 ns with the
  platform's Liberty. The window's gate and its subtree put ``counted`` 2.606 ns after the clock
  edge against 2.212 ns at the free ``j1_sum``. The partition's setup is now repaired with 0.2 ns
  in hand.

r57 was the first run from a clean checkout of 881c282 with an empty build folder. 25 of 26 steps
passed, with flat timing positive at every corner with both Liberty revisions (0.1.4 ``func``
+0.074 ns) and every offset within 150 ps of plan. The top's sign-off failed one check:

::

    fail slew/func/slow_1p08V_125C: 7 pins over; worst partition_input8946/A 2.688 ns (at most 2.507),
      u_reset_sync_apb.u_bypass/S 2.686 ns (at most 2.507)

The net is ``scan_mode``, static in both modes, so repair leaves it alone: a ``buf_1`` from
placement drove the spine to the four partitions and the top's bypass muxes. A slew margin on
repair made it worse (3.12 ns). ``scan_mode`` now gets the reset wires' repeaters along the spine,
and the top's timing group passed on that layout.

r58: release run with one own check open
-----------------------------------------

Run r58 was the first release run of a71d521: ``make signoff SIGNOFF_RECORD=--record`` from a clean checkout of
a71d521 beside the lock with an empty build folder, on 15 cores shared with a CI run, then
``signoff run --release`` of the partition and of the top, each with its own ``--out``. The
partition's layout equals r57's byte for byte.

``make signoff`` took 32.1 minutes and passed 25 of its 26 steps (``runs/r58-release-3.1.txt``).
Both sign-off runs ended SIGNOFF PASS, and so did both ``--release`` runs, with the power goals met:

.. list-table:: Release verdicts of r58
   :header-rows: 1

   * - level
     - verdict
     - mutants, all / control (bars 26 of 30 / 14 of 20)
     - coverage, lines / branches
   * - partition
     - SIGNOFF PASS, 30 checks
     - 26 of 30 / 17 of 20, the main bench alone
     - 100% / 100%
   * - top
     - SIGNOFF PASS, 31 checks, the level check reading the partition's verdict
     - 27 of 30 / 19 of 20
     - 100% / 99.59%

The step that failed was flat timing with the kit's cell Liberty revision 0.1.4, which sign-off does
not read: ``func`` setup -0.015 ns at the slow corner on four endpoints, from the crossbar's gated
operands to the engines' partial products (``gen_engine[0].held_a[5]`` to ``ri_low[24]``, 6.0 ns of
multiplier logic), +0.271 ns with the platform's revision. The reset wires, the cause of the 3.0
miss, keep +3.7 ns and more with either revision. Two trials after r58, on the top's layout in the working
build folder, repaired the top's setup with more in hand: with 0.1 ns the worst path moved to
-0.088 ns on the same class, and with 0.35 ns to -0.446 ns, while sign-off's own slack then failed
at ``scan_in[24]`` into the flag table (-0.308 ns). A third trial ran the top's repair and routing
stages against the kit's revision at every corner: the flow's own timing then ended at -0.072 ns
at the slow corner after routing. That trial started from a clock tree of one of
the margin trials. Run again from the committed stages, the flow's timing ended at +0.131 ns, with
sign-off's timing group passing and flat timing positive with both revisions, which r59 took.

Four mutants of the partition survive at the release, two of them inside new enables that no port
shows (``u_capture.g_row[9].first_write`` and ``g_row[11].second_write`` stuck at 1, which leave a
queue row's gate always open). ``make power-gates`` fails on such a gate, as it did with a channel
gate held open, but sign-off's mutant runs do not run it.

.. list-table:: Workload power by group (typical corner, mW)
   :header-rows: 1

   * - group
     - partition 3.0 (r50)
     - partition 3.1 (r58)
     - top's own 3.0 (r50)
     - top's own 3.1 (r58)
   * - total
     - 44.17
     - 24.98
     - 22.41
     - 6.00
   * - clock
     - 8.38
     - 4.70
     - 5.50
     - 2.36
   * - registers
     - 27.53
     - 14.36
     - 16.30
     - 3.03
   * - logic
     - 3.15
     - 1.65
     - 0.59
     - 0.59
   * - SRAM
     - 5.12
     - 4.27
     - 0.02
     - 0.01

The top with its four partitions takes 105.93 mW (199.08 mW in 3.0, -46.8%), against the goal of
169.2 mW; the partition's 24.98 mW is 43.4% under 3.0 against the goal of 37.5 mW.

.. list-table:: Workload power by unit (mW, 3.0 in r50 and 3.1 in r58)
   :header-rows: 1

   * - partition unit
     - 3.0
     - 3.1
     - top unit
     - 3.0
     - 3.1
   * - detector lanes
     - 15.11
     - 7.48
     - engines and read sequencers
     - 5.81
     - 0.64
   * - clock tree
     - 8.32
     - 4.58
     - clock tree
     - 5.49
     - 2.28
   * - snapshot capture
     - 5.15
     - 0.57
     - crossbar
     - 3.85
     - 0.47
   * - logic and buffers
     - 3.17
     - 1.68
     - pair scheduler and merge
     - 2.56
     - 0.23
   * - SRAM average / peak / mask
     - 2.82 / 1.56 / 0.71
     - 2.82 / 0.72 / 0.71
     - configuration master
     - 1.05
     - 0.13
   * - ingress FIFOs
     - 1.95
     - 1.95
     - result writer
     - 0.93
     - 0.11
   * - power stage / Welch update
     - 1.84 / 1.19
     - 1.85 / 1.17
     - register file
     - 0.90
     - 0.39
   * - snapshot channels
     - 1.06
     - 0.10
     - APB slave, bridge, capture control
     - 0.84
     - 0.84
   * - arbiter / configuration
     - 0.72 / 0.45
     - 0.74 / 0.46
     - flag table
     - 0.16
     - 0.16

Registers behind a clock gate: 76.7% of the partition's (29.8% in 3.0, the FIFO rows) and 89.9% of
the top's own (27.3%, the flag table). The windows' gates open in 25.3% of the workload's cycles,
the capture queue's rows in 0.1%, the bin lists in under 0.1%, the channels in 3.0%, the top's job
units in about 6% and its access units in 0.4 to 7.5% (``make power-gates``). SRAM accesses per
bin are those of 3.0 but for the peak write, 0.02 per bin in place of 1.

What rests on the data: the window, capture, channel and job gates follow the traffic; the peak
write saving of 0.85 mW a partition holds while bins' peaks stop rising, as in the workload, whose
spectra repeat (specification, Saving that rests on the data).

.. list-table:: Before and after (ns unless named)
   :header-rows: 1

   * - figure
     - 3.0 (r50)
     - 3.1 (r58)
   * - partition setup slow / typical / fast, sign-off
     - +0.309 / +1.458 / +1.988
     - +0.272 / +1.566 / +2.034
   * - partition hold, ``func`` slow / fast, ``shift`` fast
     - +0.353 / +0.099 / +0.099
     - +0.319 / +0.090 / +0.069
   * - top setup slow / typical / fast, sign-off
     - +0.139 / +2.340 / +2.941
     - +0.313 / +2.381 / +2.860
   * - top hold, ``func`` slow / fast, ``shift`` fast
     - +0.232 / +0.052 / +0.019
     - +0.222 / +0.084 / +0.084
   * - flat ``func`` setup slow / typical / fast
     - +0.138 / +2.336 / +2.899
     - +0.271 / +2.242 / +2.832
   * - flat hold ``func`` / ``shift`` and capture (fast)
     - +0.052 / +0.052
     - +0.084 / +0.084
   * - flat ``func`` setup with the kit's Liberty 0.1.4 (slow)
     - -0.062 (reset wire)
     - -0.015 (engine products)
   * - top's reset wire to ``u_pair2`` (flow's extraction, slow)
     - 3.87
     - 1.09
   * - ``clk_core`` insertion, any sink / inside a partition (slow)
     - 2.844 / 1.502
     - 2.606 / 1.698
   * - skew, ``func`` ``clk_core`` / ``shift`` ``scan_clk`` (slow)
     - 0.245 / 0.391
     - 0.273 / 0.364
   * - offsets, routed, most from plan
     - 0.107 (plan from the placed trees)
     - 0.113 (plan from the timing plan)
   * - hold cells, partition / top
     - 1.94% / 0.47%
     - 2.94% / 0.94%
   * - cell area, partition / top (um2)
     - 721,641 / 501,359
     - 683,570 / 514,878
   * - cells without buffers, partition / top
     - 31,079 / 22,360
     - 26,439 / 21,348
   * - utilization, partition / top
     - 56.75% / 56.06%
     - 56.14% / 56.46%
   * - die, partition / top (mm2)
     - 1.729 / 8.003
     - 1.675 / 7.804
   * - IR drop, partition / top
     - 0.151% / 0.063%
     - 0.054% / 0.071%
   * - resolution time of ``core_active`` (slow)
     - 3.951
     - 3.961

The hold cells rose since the window's shift register lost its multiplexers.

r59: release run
----------------

The top's timing repair, global and detailed routing and fill now read the kit's cell Liberty
revision 0.1.4 through the platform folder of links that the kit's flat timing uses, and sign-off
still reads the platform's revision 0.1.3 (commit 3ba7c72). Run r59 is the release run: ``make
signoff`` from a clean checkout of 3ba7c72 beside the lock with an empty build folder, on 15 cores
shared with a CI run, then ``signoff run --release`` of the partition and of the top. The
partition's layout equals r58's byte for byte, and the top's equals the one built from the same
commit in the working folder.

``make signoff`` took 31.6 minutes, and all 26 steps pass (``runs/r59-release-3.1.txt``). Both
``--release`` runs end SIGNOFF PASS with nothing open, and ``signoff/pending`` is gone:

.. list-table:: Release verdicts of r59
   :header-rows: 1

   * - level
     - verdict
     - mutants, all / control (bars 26 of 30 / 14 of 20)
     - coverage, lines / branches
   * - partition
     - SIGNOFF PASS, 30 checks
     - 26 of 30 / 17 of 20, the main bench alone
     - 100% / 100%
   * - top
     - SIGNOFF PASS, 31 checks, the level check reading the partition's verdict
     - 27 of 30 / 19 of 20
     - 100% / 99.59%

.. list-table:: r59 against r58 where the top changed (ns unless named)
   :header-rows: 1

   * - figure
     - r58
     - r59
   * - flat ``func`` setup with the kit's Liberty 0.1.4, slow / typical / fast
     - -0.015 / +2.195 / +2.807
     - +0.161 / +2.136 / +2.816
   * - flat ``func`` setup with the platform's Liberty, slow / typical / fast
     - +0.271 / +2.242 / +2.832
     - +0.271 / +2.168 / +2.841
   * - flat hold, ``func`` / ``shift`` (fast), platform / kit Liberty
     - +0.084 / +0.084, +0.057 / +0.057
     - +0.090 / +0.062, +0.065 / +0.030
   * - top setup / hold, sign-off
     - +0.313 / +0.084
     - +0.277 / +0.061
   * - workload power, top with partitions / top's own (mW)
     - 105.93 / 6.00
     - 105.93 / 6.00
   * - top cell area (um2) / utilization
     - 514,878 / 56.46%
     - 519,149 / 56.93%
   * - top hold cells
     - 0.94%
     - 1.17%
   * - ``clk_core`` skew ``func`` / ``scan_clk`` skew ``shift`` (slow)
     - 0.273 / 0.364
     - 0.289 / 0.351
   * - offsets, most from plan (the result SRAM's, slow)
     - 0.113
     - 0.137

The stricter antenna deck finds no item in the partition's GDS (r58's, equal to r59's) and in the
top's GDS of r59. The other figures of the r58 tables stand for r59: the partition is the same, and
the top's power by unit moved by 0.01 mW at most (clock tree 2.27 mW).

