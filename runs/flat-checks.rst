Flat checks of the r06 partition and the r08 top
================================================

The chip holds four copies of the hardened ``remote_pair`` (``u_pair0`` to ``u_pair3``) in
``tromso_uih``. Sign-off times each level alone, and the top sees the partition only through its
Liberty views, so paths that run from the top's clock port through a partition to a flop, and
paths that cross the partition edge, are timed whole nowhere else. The checks link both levels flat in the
layout tool: the top's ``final.v`` with the partition's in each instance (``link_design -hier``),
the top's SPEF, the partition's SPEF once per instance (``read_spef -path u_pairN``), the kit's
Liberty of one corner, and the top's SDC of one mode with the tree built, read after the wires as
sign-off reads it. Each session takes about 30 s on one thread, and four run side by side.

The inputs are the sign-off folders of r06 (``build/signoff/remote_pair.full``) and r08
(``build/signoff/tromso_uih.full``), with the scripts at commit 7363170 plus the three commits that
add them. The commands were::

    make -j4 flat-timing
    make -j4 flat-clock hold-area
    make -j3 handoff

All four pass. The figures of each session are in ``build/flat/*/*/figures.txt``.

Timing
------

Every session has 0 violating endpoints and a TNS of 0, every loaded net is annotated, and no
endpoint is unconstrained. The byte offset ``apb_paddr[1:0]``, which drives nothing, is counted
apart as two unread inputs. Slack in ns, flat against each level's own sign-off run:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, flat
     - setup, partition alone
     - setup, top alone
     - hold, flat
     - hold, partition alone
     - hold, top alone
     - worst crossing, setup / hold
   * - func, slow
     - 0.989
     - 1.065
     - 0.988
     - 0.251
     - 0.209
     - 0.251
     - 1.415 / 0.414
   * - func, fast
     - 3.019
     - 2.269
     - 3.047
     - 0.098
     - 0.115
     - 0.098
     - 3.019 / 0.210
   * - shift, slow
     - 0.252
     - 0.113
     - 2.357
     - 0.200
     - 0.341
     - 0.251
     - 0.252 / 0.414
   * - shift, fast
     - 6.156
     - 1.807
     - 6.951
     - 0.066
     - 0.115
     - 0.098
     - 6.156 / 0.210

In ``func`` at the slow corner the worst path is the top's own, from
``u_correlator.gen_engine[1].u_mac_engine.sum_valid`` to ``result_data[44]``, as in the top's run.
The worst path over the partition edge leaves a detector register of ``u_pair0`` for
``scan_out[0]`` with 1.415 ns. The worst crossing hold path runs from ``u_pair3/u_channel_b.read_data``
into ``u_correlator.u_snapshot_crossbar.capture`` with 0.210 ns at the fast corner.

Two figures are found only flat. In ``shift`` at the slow corner the raw reset ``rst_core_n``
reaches ``u_pair3/u_welch.config_result[23]`` with 0.252 ns left of the 10 ns bound, a recovery
check that starts at the chip's pin and ends inside the partition::

    Startpoint: rst_core_n (input port clocked by scan_clk)
    Endpoint: u_pair3/u_welch.config_result[23]$_DFF_PN0_
              (recovery check against rising-edge clock scan_clk)
                0.252   slack (MET)

In ``shift`` at the fast corner the worst hold path is
``u_pair1/u_fifo0.core_active`` to ``u_core_active_sync.stage1`` with 0.066 ns, against 0.115 in
the partition alone. Both flops run on ``scan_clk`` in shift, but the launch comes through the top's
``clk_core`` mux and tree and the capture through its ``clk_rx`` tree, which reaches the partition
60 ps later. The partition alone has ``scan_clk`` on both clock ports with no trunk in front.

Note that the port budgets of the flat run count from the mean arrival over the flops of both
levels, since ``at_mean_arrival`` sees them all, so the port paths differ from the top's own run.
The partition's own SDC is not read flat. Its exceptions are the clock crossings, which the top's
SDC bounds by clock as well, and the bound on its raw resets.

Clocks
------

Late rising arrival at every clock pin in ``func``, from the chip's clock port. Skew is the spread
over all flops of one clock at both levels, path skew the largest launch against capture difference
over the worst path to each flop. Clock gates are left out, and the SRAM clock pins are shown apart.

.. list-table::
   :header-rows: 1

   * - clock, corner
     - insertion (limit)
     - inside a partition (limit)
     - flops
     - skew
     - path skew
     - SRAM pins, balanced flop arrival
   * - ``clk_core``, slow
     - 2.849 (5.1)
     - 1.251 (2.7)
     - 24,165
     - 0.306
     - 0.249
     - 29 at 2.373 to 2.454, 2.659
   * - ``clk_core``, fast
     - 1.151 (5.1)
     - 0.546 (2.7)
     - 24,165
     - 0.114
     - 0.109
     - 29 at 0.994 to 1.030, 1.104
   * - ``clk_rx``, slow
     - 2.291 (4.6)
     - 0.876
     - 10,760
     - 0.057
     - 0.024
     - none
   * - ``clk_rx``, fast
     - 1.070 (4.6)
     - 0.391
     - 10,760
     - 0.034
     - 0.023
     - none
   * - ``clk_apb``, slow
     - 1.776 (2.7)
     - not used
     - 91
     - 0.034
     - 0.034
     - none
   * - ``clk_apb``, fast
     - 0.723 (2.7)
     - not used
     - 91
     - 0.021
     - 0.018
     - none

Every figure is within the specification's clock plan, and the skew is within 0.6 ns. The offset
table is empty, so no offset was checked and both sessions say ``offset table empty``. Note that the
SRAM clock pins arrive 0.21 to 0.29 ns before the balanced flops at the slow corner (0.07 to 0.11
at the fast corner) with no entry in the table. That is the tree's own imbalance, not a scheduled
offset, and it lies well inside the 1.0 ns that an offset may take. The script now holds the SRAM
clock pins to the skew limit together with the flops (section SRAM clock pins, release 1.0).

Hold cells
----------

Hold repair names its cells ``hold1``, ``hold2`` and so on, and only that exact form is counted.
The share is over the standard-cell
area of the final database (``build/NAME/fill.odb``), and the limit is 10%.

.. list-table::
   :header-rows: 1

   * - level
     - hold cells
     - area (um2)
     - standard-cell area (um2)
     - share
   * - ``remote_pair``
     - 1,265
     - 13,865.6
     - 869,689.1
     - 1.59%
   * - ``tromso_uih``
     - 1,367
     - 20,613.4
     - 510,392.5
     - 4.04%

The flow's report after timing repair gave 1.16% and 3.67%. The rest comes from the hold repair
after global routing. At the top 1,120 of the cells are ``sg13g2_dlygate4sd3_1``.

Hand-off views
--------------

``make handoff`` fills ``build/handoff/remote_pair`` and ``build/handoff/tromso_uih``, each with a
``SHA256SUMS``:

.. list-table::
   :header-rows: 1

   * - file
     - source
   * - ``NAME.gds``
     - the flow's final GDS, copied
   * - ``NAME.lef``, ``NAME_{slow,typ,fast}.lib``
     - the partition's views from ``make views``, and the top's written by ``flow/lib/handoff.tcl``
       from ``fill.odb``, one corner a session, with the partition's view of that corner
   * - ``NAME.v``
     - the sign-off run's ``layout/final.v`` (physical cells left out)
   * - ``NAME_{slow,typ,fast}.spef``
     - the sign-off run's own extraction, copied
   * - ``NAME_{func,shift}_{slow,typ,fast}.sdc``
     - plain SDC written by ``flow/lib/handoff_sdc.tcl`` from ``constraints/`` on the routed
       database, one file for each mode and corner, with the port delays as numbers and no sourced
       file (until the plain files came in, ``constraints/`` was copied and sourced the sign-off
       command's procedures file)

The SPEF files are taken from the sign-off runs, not extracted again, because those carry the
corner's RC and via resistances that sign-off judged. The target refuses a run whose SPEF is older
than the level's final DEF. The top's views warn that ``write_timing_model`` leaves out exceptions
with ``-through`` or ``-to``, so the model may be too tight.

Not checked
-----------

- The typical corner is not timed flat, and the clock figures are for ``func`` only. Both were
  added later (sections SRAM clock pins, release 1.0, and Typical corner).
- The hand-off files were not read back by another tool.
- Path skew uses the worst path to each flop only, not every launch and capture pair.

Run r24
-------

The same checks at the end of ``make signoff`` on commit 6bbef32 (run r24), on its own sign-off
folders. Earlier runs of it failed twice, and each miss led to a fix (``r20-first-release-run.rst``):
hold -0.015 ns in ``shift`` at the fast corner on the partitions' synchronizer first stages (r20),
and the raw resets in ``shift`` at the slow corner, -1.134 ns against the top's bound (r23). In
r24 all sessions pass.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ns)
     - hold (ns)
     - worst crossing, setup / hold (ns)
   * - func, slow
     - 0.629
     - 0.219
     - 0.736 / 0.503
   * - func, fast
     - 2.999
     - 0.052
     - 2.999 / 0.240
   * - shift, slow
     - 9.803
     - 0.219
     - 9.803 / 0.503
   * - shift, fast
     - 16.061
     - 0.040
     - 16.061 / 0.240

.. list-table:: Clocks, flat, ``func`` (ns)
   :header-rows: 1

   * - figure
     - slow
     - fast
     - limit
   * - ``clk_core`` insertion to any sink
     - 2.441
     - 1.039
     - 5.1
   * - ``clk_core`` inside a partition
     - 1.179
     - 0.528
     - 2.7
   * - ``clk_core`` flop skew (max less min) / path skew
     - 0.178 / 0.146
     - 0.079 / 0.061
     - 0.6
   * - ``clk_rx`` insertion / flop skew
     - 2.205 / 0.058
     - 1.037 / 0.045
     - 4.6 / 0.6
   * - ``clk_apb`` insertion / flop skew
     - 1.216 / 0.079
     - 0.521 / 0.024
     - 2.7 / 0.6
   * - SRAM clock pins (``clk_core``)
     - 2.047 to 2.138
     - 0.885 to 0.912
     - no offset entered

The offset table is empty. Hold cells, the ingress delay chains included: partition 1.39%, top
0.62% of the standard-cell area. Not run: flat timing at the typical corner, and the clock figures
in ``shift``.

SRAM clock pins, release 1.0
----------------------------

Before this change the flat clock script reported the 29 SRAM clock pins (17 SRAMs, the 2P macros
with two pins each) but held them to no limit. At the slow corner they arrive up to 0.285 ns before
the mean flop arrival, and the offset table is empty. The specification (section Clock plan) now
makes them balanced sinks, so the 0.6 ns skew limit holds over the flops and SRAM clock pins of one
clock together, in both modes and at every corner. In ``shift`` it holds for each tree and for
``scan_clk`` over all three trees. The layout is unchanged.

The script fails when that skew is over the limit, and also when any SRAM clock pin of the design
has no clock arrival, since such a pin would otherwise drop out of the figures. It ran on the
sign-off folders of release 1.0 (run r28, ``build/signoff/*.full``, whose figures equal r27's),
with the outputs in a folder of their own::

    make -j4 flat-clock FLAT=build/h_sram

All six sessions pass in under a minute, and all 29 SRAM clock pins are timed in each. The flop
figures are those of r27. Arrivals in ns:

.. list-table::
   :header-rows: 1

   * - mode, corner, clock
     - SRAM pins, earliest to latest
     - flops, earliest to latest
     - mean flop arrival
     - SRAM lead on the mean
     - skew, flops and SRAM pins (limit 0.6)
   * - func, slow, ``clk_core``
     - 2.092 to 2.330
     - 2.294 to 2.637
     - 2.377
     - 0.285
     - 0.545
   * - func, typical, ``clk_core``
     - 1.329 to 1.441
     - 1.441 to 1.630
     - 1.500
     - 0.171
     - 0.301
   * - func, fast, ``clk_core``
     - 0.897 to 0.929
     - 0.950 to 1.072
     - 1.002
     - 0.105
     - 0.175
   * - shift, slow, ``clk_core`` tree
     - 2.264 to 2.503
     - 2.466 to 2.809
     - 2.549
     - 0.285
     - 0.545
   * - shift, slow, ``scan_clk``
     - 2.264 to 2.503
     - 2.466 to 2.809
     - 2.577
     - 0.313
     - 0.545
   * - shift, typical, ``clk_core`` tree
     - 1.430 to 1.542
     - 1.542 to 1.731
     - 1.601
     - 0.171
     - 0.301
   * - shift, typical, ``scan_clk``
     - 1.430 to 1.542
     - 1.542 to 1.737
     - 1.634
     - 0.205
     - 0.308
   * - shift, fast, ``clk_core`` tree
     - 0.962 to 0.995
     - 1.016 to 1.138
     - 1.067
     - 0.105
     - 0.175
   * - shift, fast, ``scan_clk``
     - 0.962 to 0.995
     - 1.016 to 1.226
     - 1.105
     - 0.143
     - 0.264

The SRAMs sit only on ``clk_core``, so ``clk_rx`` and ``clk_apb`` keep their flop skew alone. The
worst case is the slow corner in both modes, from the earliest SRAM pin at 2.092 ns to the latest
flop at 2.637 ns (2.264 and 2.809 ns in ``shift``), 0.055 ns inside the limit. The new figures in
``figures.txt`` are ``CLOCK_sram_lead_ns``, ``CLOCK_sink_skew_ns``, ``scan_clk_sram_pins``,
``sram_clock_pins`` and ``sram_clock_pins_timed``.

The bad inputs that made the check fail, a lowered limit, a late SRAM clock pin and SRAM pins that
no clock reaches, are listed in Own checks and their failing inputs, section Flat checks and
hand-off.

Not checked: path skew still leaves the SRAMs out, because their launch and capture are timed in the
SRAM path slacks of the specification (section Scheduled offsets).

Release 1.1 (run r29)
---------------------

In r29 every flat check ran on the ECO top and its sign-off run, with the same partition, and all
passed (``make flat-timing flat-clock flat-offset-paths hold-area``). Flat ``func`` setup is
+0.457 ns (slow) and hold +0.053 ns (fast), ``shift`` hold +0.025 ns (fast), ``clk_core`` skew
0.342 ns and 0.546 ns with the SRAM clock pins (slow), and the top's hold cells 0.48% of its
cell area. The figures beside release 1.0 are in the r29 run record.


Typical corner (run r30)
------------------------

``make flat-timing`` now times both modes at the typical corner too, with the kit's typical
Liberty of cells and SRAMs and each sign-off run's typical SPEF, so it runs six sessions. On the
build of run r30 (the release 1.1 sources rebuilt on a new machine) the two new sessions pass:

.. list-table:: Flat timing at the typical corner, ECO top (run r30), slack in ns
   :header-rows: 1

   * - mode
     - setup
     - hold
     - setup across the partition edge
     - hold across the partition edge
   * - ``func``
     - +1.903
     - +0.118
     - +2.496
     - +0.257
   * - ``shift``
     - +13.099
     - +0.118
     - +13.099
     - +0.257

Both lie between the slow and the fast figures of the same build, as expected. No endpoint
violates, every loaded net is annotated and no endpoint is unconstrained.

Capture mode (run r34)
----------------------

``make flat-timing`` also times a capture mode from commit b7a5232, so it runs nine sessions. A
capture cycle is a single pulse of ``scan_clk`` with ``scan_mode`` high and ``scan_en`` low: every
scan flop loads its functional input, the three trees run from ``scan_clk`` as in shift, and the
FIFO rows' clock gates follow their enables, since their test pins follow ``scan_en``. The sessions
read the top's ``shift`` constraints and then hold ``scan_en`` at 0. On the sign-off runs of r34
(commit 521deff) all three pass:

.. list-table:: Flat timing in capture mode (run r34), slack in ns
   :header-rows: 1

   * - corner
     - setup
     - hold
     - setup across the partition edge
     - hold across the partition edge
   * - slow
     - +8.802
     - +0.206
     - +8.802
     - +0.491
   * - typical
     - +13.017
     - +0.129
     - +13.017
     - +0.329
   * - fast
     - +15.451
     - +0.050
     - +15.451
     - +0.219

They equal the ``shift`` figures of the same runs. The timer's case analysis on ``scan_en`` does not
switch off the scan flops' functional timing checks nor the clock gates' enable checks, so the
``shift`` sessions already timed both; the worst paths are the same in both modes (setup: the
bound of a raw reset through the bypass; hold: the bridge's acknowledge into the APB side's
synchronizer, a flop without scan). A copy of the constraints with a scan period of 4 ns fails the
slow session (setup -9.198 ns, exit 2 from make). Capture mode is not simulated.
