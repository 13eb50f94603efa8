Release notes
=============

Tromso-UIH has nine releases. Each rebuilds from its own commit with ``make signoff``; the
README's releases table gives the commits and runs.

Release 3.4
-----------

Release 3.4 corrects the partition's ``shift`` constraints and keeps everything else of release
3.3. The first stages of the partition's 36 synchronizer flops (``*sync*.stage1*``) carry their own
clock uncertainty in ``shift``: 0.45 ns for hold, for the skew between the ``clk_core`` and
``clk_rx`` trees that the top muxes ``scan_clk`` onto, and now also ``scan_clk``'s 1.20 ns for
setup. An uncertainty set on a pin replaces the clock's at that pin, so in 3.3, which gave the pins
their hold value alone, the sign-off timing checked these flops' setup in ``shift`` without
uncertainty. Their worst clocked setup slack in ``shift`` at the slow corner is now 36.24 ns with the
1.20 ns (37.44 ns without). The layout tool's timing had applied the clock's setup value there
already, so the build gives the same final DEFs, netlists and timing views as a rebuild of release
3.3's sources, byte for byte, and every figure of release 3.3 stands. Release run r66 at commit 7c0a2d4 passes ``make signoff``
in 26 of 26 steps and ``signoff run --release`` at both levels (``runs/r66-release-3.4.rst``).

Release 3.3
-----------

Release 3.3 mends the detector's rule for a spectrum cut by ``rst_rx_n``, with everything else of
release 3.2 unchanged. In 3.2 the first bin of the spectrum after a cut one marked every entry
ahead of a lane's centre invalid. Idle flush steps stop once a spectrum begins, so when the cut
came in the first beats of a spectrum that followed a whole one at once, the whole spectrum's last
bins still waited ahead of the centre and were dropped unjudged, and a flagged bin among them
raised no capture request. Now only the cut spectrum's own entries go: the newest entries up to
and including the newest one with the first-of-spectrum bit. The rule does not use the spectrum
tags, which compare modulo 4 and would alias with four short spectra in the window.

The locked bench's new test ``rx_cut_whole`` fails on release 3.2 (5 mismatches) and passes on
3.3. Its second part sends, on each remote of partition 0 alone, a whole spectrum whose last bin
leaves the ingress FIFO in the core cycle before the next spectrum's first bin, and cuts that next
spectrum after its first beat; a cut rule that drops window entry 1 at every cut fails there. The
detector lane's unit proof, whose reference takes the same rule in its marked lines, fails with the
3.2 lane and proves 2,259 of 2,259 points with the 3.3 lane. Both levels were synthesized and laid
out again. Release run r65 at commit 3e49fe6 passes ``make signoff`` in 26 of 26 steps with
SIGNOFF PASS at both levels, and ``signoff run --release`` ends SIGNOFF PASS at both levels
(``runs/r65-release-3.3.rst``).

Against release 3.2 (r62):

.. list-table::
   :header-rows: 1

   * - figure
     - 3.2
     - 3.3
   * - power, workload, partition / top with partitions / top's own
     - 25.29 / 107.30 / 6.14 mW
     - 25.12 / 106.49 / 6.00 mW
   * - partition / top setup (sign-off)
     - +0.365 / +0.157 ns
     - +0.204 / +0.217 ns
   * - partition / top hold (sign-off)
     - +0.081 / +0.069 ns
     - +0.086 / +0.054 ns
   * - flat ``func`` setup, platform / kit Liberty
     - +0.155 / +0.127 ns
     - +0.203 / +0.064 ns
   * - utilization, partition / top
     - 56.64% / 56.47%
     - 56.74% / 56.35%
   * - hold cells, partition / top
     - 2.94% / 1.33%
     - 2.97% / 1.01%
   * - flat ``clk_core`` insertion, slow; ``func`` / ``shift`` skew
     - 3.059 ns; 0.227 / 0.389 ns
     - 2.721 ns; 0.279 / 0.463 ns
   * - largest offset from plan
     - 0.103 ns
     - 0.119 ns
   * - mutants at the release, partition / top (of 30, of 20)
     - 26, 17 / 26, 19
     - 26, 17 / 26, 18

Release 3.2
-----------

Release 3.2 mends four faults of release 3.1 that showed at the ports on legal input, with the
function, ports, latencies, clocks and power plan of 3.1 otherwise unchanged:

- An ARM written while a capture window is open, or in the cycle in which the top decides a start
  or a freeze, is held with STATUS[11] and applied when the job is done. In 3.1 it was applied at
  once, so a partition armed inside an open window got no ``capture_start`` and the window never
  closed, and an ARM of a capturing partition cleared its list.
- A spectrum cut by ``rst_rx_n`` leaves its last entries ahead of each detector lane's centre,
  since no TLAST brings flush steps. The first bin of the next spectrum now drops them. In 3.1 a
  stale bin 128 could raise ``capture_marker`` a few shifts before the next spectrum reached the
  capture point, so leading and lagging remotes captured different spectra, and stale entries
  could raise ``event_trigger``.
- The access engine's reply registers have no reset and load only as an access ends. In 3.1 a
  read cut by ``rst_core_n`` in its last two APB cycles could end with PSLVERR = 0 and PRDATA = 0.
- ``rxN_tready`` falls with ``rst_core_n``: the raw core reset clears the rx side's synchronizer of
  it on assertion and gates tready, within 3.0 ns from the partition's pins (2.26 ns at the slow
  corner). In 3.1 every port took up to 3 beats after the core reset fell.

The bench and reference model follow the locked copies, whose new tests (``arm_window``,
``rx_cut_capture``, ``core_reset_read``) and tready check at every ``clk_rx`` edge of a core
reset fail on release 3.1 and pass on 3.2. The FIFO unit testbench checks tready at every edge of
a core reset too, and ``make clear-arc`` times the new tready arc. Both levels were laid out again.
The partition repairs setup with 0.25 ns in hand (0.2 in 3.1), since its first layout kept only
-0.015 ns flat with the kit's cell Liberty (run r60). Release run r62 at commit f6136be passes
``make signoff`` in 26 of 26 steps, and ``--release`` ends SIGNOFF PASS at both levels
(``runs/r62-release-3.2.rst``).

Against release 3.1 (r59):

.. list-table::
   :header-rows: 1

   * - figure
     - 3.1
     - 3.2
   * - power, workload, partition / top with partitions / top's own
     - 24.98 / 105.93 / 6.00 mW
     - 25.29 / 107.30 / 6.14 mW
   * - partition die
     - 1,457.3 x 1,149.1 um, 1.675 mm2
     - 1,453.9 x 1,145.3 um, 1.665 mm2
   * - top die
     - 2,972.2 x 2,625.8 um, 7.804 mm2
     - 2,965.4 x 2,622.5 um, 7.777 mm2
   * - partition / top setup (sign-off)
     - +0.272 / +0.277 ns
     - +0.365 / +0.157 ns
   * - partition / top hold (sign-off)
     - +0.069 / +0.061 ns
     - +0.081 / +0.069 ns
   * - flat ``func`` setup, platform / kit Liberty
     - +0.271 / +0.161 ns
     - +0.155 / +0.127 ns
   * - hold cells, partition / top
     - 2.94% / 1.17%
     - 2.94% / 1.33%

Release 3.1
-----------

Release 3.1 is the power recovery of the 140 MHz grade: the function, ports, latencies and clocks
of release 3.0, with the workload power at least 15% lower at each level. Registers took most of
3.0's power, and most of them hold, so 3.1 puts the kit's latch-based clock gates in place of hold
multiplexers (specification, section Release 3.1 power plan):

- Partition: one gate on each detector lane's window and neighbour flags (the shift), one on each
  of the capture queue's 16 rows and on each lane's bin list, and four on each snapshot channel's
  stages. The peak word is written only for a higher code or in a restart spectrum.
- Top: 30 gates on the engines' stages, the crossbar, the read sequencers, the scheduler, the pair
  merge, the job counter, the result writer, the configuration master and the register file. Valid
  and handshake bits, and the registers that ``clk_apb`` samples, stay on the free clock.
- Every gate opens under ``scan_en``. ``make power-gates`` holds each gate's open rate in the
  workload to a limit.

The plan was reviewed before its RTL (design review, section Release 3.1 power plan), which dropped
the gates on the judge stages. Release 3.0's faults F1 to F3 are fixed: the top's reset wires run on
repeaters and are bounded at the 140 MHz period, the offset table's plan comes from the timing plan,
and the README's releases are in order. The first release runs r56 to r58 failed the offset plan at
the average macro's read clock, the slew of the ``scan_mode`` wire and flat timing with the kit's
cell Liberty on the detector's judge sum and then on the engines' product stage, which the top now
closes by repairing against the kit's Liberty revision. Release run r59 at commit 3ba7c72 passes
``make signoff`` in 26 of 26 steps, and ``--release`` ends SIGNOFF PASS at both levels with the
power goals met (``runs/r59-release-3.1.rst``).

Against release 3.0 (r50):

.. list-table::
   :header-rows: 1

   * - figure
     - 3.0
     - 3.1
   * - power, workload, partition / top with partitions / top's own
     - 44.2 / 199.1 / 22.4 mW
     - 24.98 / 105.93 / 6.00 mW
   * - partition die
     - 1,480.3 x 1,168.0 um, 1.729 mm2
     - 1,457.3 x 1,149.1 um, 1.675 mm2
   * - top die
     - 3,018.2 x 2,651.5 um, 8.003 mm2
     - 2,972.2 x 2,625.8 um, 7.804 mm2
   * - partition cell area / cells without buffers
     - 721,641 um2 / 31,079
     - 683,570 um2 / 26,439
   * - top cell area / cells without buffers
     - 501,359 um2 / 22,360
     - 519,149 um2 / 21,348
   * - partition setup / hold (sign-off)
     - +0.309 / +0.099 ns
     - +0.272 / +0.069 ns
   * - top setup / hold (sign-off)
     - +0.139 / +0.019 ns
     - +0.277 / +0.061 ns
   * - flat ``func`` setup, platform / kit Liberty
     - +0.138 / -0.062 ns
     - +0.271 / +0.161 ns
   * - hold cells, partition / top
     - 1.94% / 0.47%
     - 2.94% / 1.17%


Release 3.0
-----------

Release 3.0 is the 140 MHz speed grade of release 2.1: ``clk_core`` at 7.1429 ns at both levels,
with the function, ports, latencies in cycles and every other target of release 2.1. The release
2.1 fix of the ingress FIFO's rx reset clear is folded into the RTL, so 3.0 builds from its
sources and not as an ECO, and the files that only rebuild older releases left HEAD.

At 7.14 ns the SRAMs' 6.9 ns clock-to-output (with the late derate) leaves no room for the read
registers on balanced clocks (run r42). Release 3.0 clocks every SRAM port that reads early, by
0.7 to 0.9 ns at the slow corner, through two buffers from a higher level of the clock tree, and
gives the partition's tree two buffers of trunk delay behind its root (specification, section
Release 3.0 timing plan). No pipeline stage is added. Synthesis runs at high effort, the top's scan
ports keep a third of the period in ``func``, the top's raw resets keep the 8.5106 ns bound of the
117.5 MHz grade and its side margins shrink from 17 to 16 um to keep 56% utilization.

The plan was reviewed before its release run (design review, section Release 3.0 timing plan),
which added a 3.8 ns bound on the paths of ``core_active`` for its resolution time, more hold
uncertainty at the synchronizers' first stages in ``shift`` and the scan legs on the trees'
latest sinks. The first release run, r48, failed the flat clock check (the Welch write clock pins
0.3 ns early, and the top's offset 0.171 ns from plan) and the partition's mutants at a release
(25 of 30, the arbiter's slot conflict no longer caught at 7.14 ns). Release run r50 at commit
b9d2988 passes ``make signoff`` in 24 of 24 steps, and ``--release`` ends SIGNOFF PASS at both
levels (``runs/r50-release-3.0.rst``).

Against release 2.1 (r41):

.. list-table::
   :header-rows: 1

   * - figure
     - 2.1
     - 3.0
   * - ``clk_core``
     - 117.5 MHz
     - 140 MHz
   * - 28-pair job
     - 3,821 cycles, 32.5 us
     - 3,821 cycles, 27.3 us
   * - partition die
     - 1,481.8 x 1,168.0 um, 1.731 mm2
     - 1,480.3 x 1,168.0 um, 1.729 mm2
   * - top die
     - 3,023.0 x 2,651.5 um, 8.015 mm2
     - 3,018.2 x 2,651.5 um, 8.003 mm2
   * - partition setup / hold (sign-off)
     - +0.623 / +0.095 ns
     - +0.309 / +0.099 ns
   * - top setup / hold (sign-off)
     - +0.996 / +0.048 ns
     - +0.139 / +0.019 ns
   * - power, workload
     - 39.4 mW partition, 176.4 mW top
     - 44.2 mW partition, 199.1 mW top

Release 2.1
-----------

Release 2.1 is commit afd8765, signed off in run r41 (``runs/r41-release-2.1.rst``). It closes a
reset-domain crossing fault that releases 1.1 and 2.0 carry: with ``rst_rx_n`` alone, a core edge
could take a half-cleared write pointer while the ``rx_active`` synchronizer resolved a cycle late,
and one entry that had already left the FIFO left it again. The fix clears each FIFO's core-side rx
reset synchronizer with ``rst_rx_n`` too, through an AND with the core reset. It is written once
as an RTL patch in ``eco/`` and once as a metal-only ECO on the routed and filled 2.0 partition
(``flow/remote_pair/eco.tcl``), which reconnects the spares ``spare_x1y4_and2_0`` and
``spare_x1y5_and2_0`` and reroutes 9 nets. The sources of release 2.0 stay as they are:
``make signoff`` rebuilds 2.0 and then applies the patches to a copy and the ECO to the rebuilt
partition.

The fault was shown first, on every seed of the 2.0 RTL with late-resolving synchronizers, by the
unit testbench (``rx_reset_alone``, ``rx_reset_skew``) and by the main bench at the partition's
ports (``rx_reset_alone``), and the fix was reviewed before the ECO script (design review, section
Release 2.1 rx reset fix). The first trial of the ECO is run r40 (``runs/r40-rx-reset-eco.rst``).
The spare check then found that the ECO had left two tie nets without their don't-touch mark,
which the script now restores.

Release 2.0
-----------

The partition loses 18.6% of its scan netlist's cell area (806,787 to 656,646
um2). Its ingress FIFOs hold 24 entries in clock-gated rows in place of 32 with hold multiplexers,
and the detector lanes' judge stages hold whole values in place of their parts, with the same
latency. Both layouts hold spare cells for metal-only ECOs. The outlines follow the specification's
formulas at 56%, and the partition die shrinks from 1.974 to 1.731 mm2 and the top's from 8.977 to
8.015 mm2, inside the goals of 1.75 and 8.1 mm2 (``runs/r32-area-recovery.rst``, specification,
section Release 2.0 area plan). The function is release 1.1's. The locked bench passes with the
same figures, a unit testbench runs the FIFO beside the release 1.1 FIFO, ``make equiv-units``
proves the detector lane equal to its release 1.1 RTL, and a partition testbench compares the whole
partition with its release 1.1 RTL at every port.

The path to its sign-off took four release runs. Run r34 was ``make signoff`` from a clean
checkout of commit 521deff beside the locked limits. Both levels end SIGNOFF PASS there, the
partition with 30 checks and the top with 31, within the new outline goals, and all 21 of its steps
pass (``runs/r34-release-signoff.rst``); so do they in the check run r35 at commit 9e5b3eb. Its
``--release`` run failed on the partition's mutants alone: the locked bench, release 1.1's, caught 24
of 30 against a bar of 26.

The bench has since gained detector decisions one LSB above, at and below the CFAR threshold, at
both spectrum edges and between them, in both lanes of every partition and with five scales, and
its tests now compare memory words only where a write has defined them (commits cde4970, 297c6f6
and a0c9b28, ``runs/b03-threshold-bench.rst``). In run r36, on r34's netlists and layouts, the
partition's ``--release`` run passes 29 checks, the main bench alone catching 26 of 30 and 19 of 20
mutants, and fails only its lock check, since ``tb/tb_tromso_uih.sv`` now differs from its locked
copy. The top's function group passes with 27 of 30 and 19 of 20. The RTL, flow, constraints,
layouts and limits are 521deff's.

Run r39 at commit 42c9683 is the release run of 2.0. The lock holds the bench of a0c9b28 there,
``make signoff`` passes all 22 steps, and ``signoff run --release`` ends SIGNOFF PASS at both
levels, the partition's main bench alone catching 26 of 30 and 19 of 20 mutants
(``runs/r39-release-signoff.rst``). Its layouts equal r34's byte for byte.

Release 1.1
-----------

Release 1.1 is commit 5b3385a, signed off in run r31 with ``make signoff`` and ``signoff run
--release`` ending SIGNOFF PASS at both levels (``runs/r31-release-signoff.txt``). It added the
EVENT_SOURCE register to the routed 1.0 top by a functional ECO (``runs/r29-eco-release.rst``).
Its patches are folded into ``rtl/`` and ``tb/`` since, and the locked bench is its bench.

Release 1.0
-----------

Release 1.0 is commit 2bb94d5, both levels from ``rtl/`` and the bench in ``tb/``, signed off in
run r28 (``runs/r28-release-signoff.txt``).

RTL history
-----------

The RTL was frozen at commit b44d71b. At ca87c23 the detector lane's single-bit window
arrays became packed vectors for the sign-off RTL check (``runs/r25-recoded-window.rst``); release
1.1 added EVENT_SOURCE; release 2.0 changed the ingress FIFO and the detector lane's judge stages.
``make equiv-frozen`` applies to releases 1.0 and 1.1 only, since the 24-entry FIFO is not
equivalent to the 32-entry one by design.

Rebuilding older releases
-------------------------

Releases 1.0 and 1.1 rebuild from their own commits, which hold their sources, flow and sign-off
configurations. Beside the limits of release 2.0, a sign-off of either reports the bench and the
outline goals that were not in force at its release: the bench with the EVENT_SOURCE and handler
tests (release 1.0), and die areas of 1,750,000 and 8,100,000 um2 at most (both). Their release
runs, r28 and r31, stand as recorded.

Size against the plan
---------------------

Size against the plan
---------------------

The partition is 2.2 times and the top 1.3 times the plan's cell estimate, so the outlines are
larger than planned. The plan gives only totals. By unit, the detector lanes' 17-bin windows and
CFAR sums and the two ingress FIFOs take 70% of the partition:

.. list-table:: Partition cells by unit, without buffers (synthesized netlist of run r32, ``make unit-counts unit-areas``)
   :header-rows: 1

   * - unit
     - registers
     - cells
     - cell area (um2, scan flops)
     - share of area
   * - bin arbiter
     - 113
     - 483
     - 10,803
     - 1.6%
   * - ingress FIFOs
     - 2,100
     - 4,143
     - 154,206
     - 23.5%
   * - power stage
     - 275
     - 1,566
     - 30,589
     - 4.7%
   * - Welch update
     - 189
     - 1,270
     - 22,468
     - 3.4%
   * - detector lanes
     - 2,650
     - 17,317
     - 307,688
     - 46.9%
   * - snapshot capture and channels
     - 1,145
     - 5,774
     - 122,942
     - 18.7%
   * - config slave
     - 81
     - 239
     - 6,583
     - 1.0%
   * - others and shared
     - 8
     - 24
     - 628
     - 0.1%
   * - partition
     - 6,561
     - 30,816
     - 655,906
     - 100% (14,000 cells planned, 2.20 times)

Registers carry their unit's name in the netlist. Other cells are counted with the unit of the
registers that they feed, the FIFOs' read multiplexers with the FIFOs, and the few cells between
units as shared. The total counts the synthesized netlist; sign-off counts 30,814 in the final one.
