=============
Design review
=============

Before design work the plan went through a review from the requirements and the plan alone. The
review worked concrete cases through the plan step by step and kept only the faults it could show
with a failing case. The first pass found R1 to R12 and S1, a second pass
over the fixed plan found C1 to C6, and the plan was fixed for every one. Later work that changes
the architecture is reviewed the same way.

The status column tells where each check lives. "bench" is a testbench run, "flow run" is a run of
the implementation flow or one of the project's scripts on its results, and "planned" is a run that belongs
to a later flow stage.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 27 22 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - The raw-bin delay line shifted once per bin while the flag came a fixed number of cycles
       later. Depending on traffic the tap held bin k, k+3 or k+6 when the flag of bin k came out,
       and the snapshot stored the wrong samples.
     - high
     - Window entries carry the raw value. Capture reads flag, bin and raw value from one register
       of the flag pipeline.
     - test=traffic
     - bench
   * - R2
     - Flush steps ran only in idle cycles of a lane. With tvalid high across TLAST, bins 0 to 5 of
       the next spectrum slipped in between them, so bins 0 to about 15 had the wrong CFAR
       neighbours and missed the latency rule.
     - high
     - Spectrum tag in every window entry. A bin of the next spectrum counts as a flush shift, and a
       flush step is inserted only while the lane has no bin pending.
     - test=saturation (flags of bins 0 to 15 and 240 to 255, latency assertion)
     - bench
   * - R3
     - Walking the pairs in index order stalls the second engine behind every same-partition pair.
       That takes 16 rounds and 5,024 cycles against 4,400, and one engine would need 7,168.
     - high
     - The scheduler skips ahead to the next compatible pair, merges run ahead of the engines, and
       ``ENGINES`` = 2.
     - test=workload (correlation_cycles at most 4,400)
     - bench
   * - R4
     - Each remote triggered on its own, a weak remote 5 to 10 spectra after a strong one, so the
       engines multiplied samples 25 to 50 us apart. Armed remotes that never flagged never froze,
       and the job never started.
     - high
     - The top owns one capture window and sends ``capture_start`` to every armed partition. Every
       armed remote captures the same 16 spectra, and a count of 0 is allowed.
     - test=skew
     - bench
   * - R5
     - A re-arm or a late trigger during a job wrote snapshot port A while the engines read it, and
       the results mixed two captures.
     - high
     - A re-arm is held until the job is done, a trigger or start during a job is ignored, and
       channel A is used only on frozen partitions.
     - test=rearm
     - bench
   * - R6
     - Each FIFO side was reset only by its own domain. An rx reset with write pointer 13 and read
       pointer 10 showed the core 22 entries, 19 of them stale. A core reset let the rx side accept
       19 beats during the reset.
     - high
     - Either reset empties both sides. ``tready`` stays low until both are released, and the core
       side drops beats up to the first TLAST and restarts the lane's Welch state.
     - test=reset_ingress, test=reset_all
     - bench
   * - R7
     - The APB bridge waited for ever for an acknowledge while the core was in reset. After an APB
       reset alone during a slow access, the next read completed with the old access's data.
     - high
     - The core reset state is synchronized into ``clk_apb`` and ends accesses with PSLVERR. The
       bridge's core side is cleared by a synchronized ``rst_apb_n``. The handshake is four-phase,
       with a new request only after the acknowledge is seen low.
     - test=reset_apb, test=reset_all
     - bench
   * - R8
     - Clock muxes inside each partition put ``scan_clk`` on an unbalanced net with about 1.1 ns of
       skew against the top, and about 110 boundary bits per partition missed hold in shift.
     - medium
     - Clock muxes only at the top's roots. The partition's shift constraints create ``scan_clk`` on
       its clock ports.
     - flat-timing script (shift, fast corner), scan shift simulation (``make scan-shift``,
       ``make top-scan-shift``)
     - flow run (scan shift, every chain passes at both levels); planned (flat timing)
   * - R9
     - The 1,150 x 900 um partition left 599,909 um2 of free core, room for 335,950 um2 of cells at
       56%. The scan flops alone take 205,200 um2, so the partition would have landed at 61 to 75%.
     - high
     - The outline is sized from the first full-size scan netlist, provisionally 1,260 x 990 um, and
       the top is re-derived from it.
     - utilization script (``make check-floorplan``) and the sign-off placement figures
     - flow run (partition routed at 56.6%; top at 45.5%, open)
   * - R10
     - The 88 APB nets do not fit the 25 um centre channel. It has 52 Metal2 and 52 Metal4 tracks,
       62 to 73 after global-route adjustment, so 15 to 26 nets overflow along 900 um.
     - medium
     - 54 control, address, write-data and ``irq`` nets use the channel, and the 34 read-back nets
       use the south, west and east margins.
     - top global-route congestion map, CI pin-side check
     - flow run (map and pin sides), open: spine overflow
   * - R11
     - A late offset of 1.0 ns on a 1.8 ns partition tree reaches 2.8 ns, over the 2.7 ns limit. An
       offset built from buffers as 1.0 ns at the slow corner is about 0.47 ns at the fast corner,
       530 ps away from a single planned value.
     - medium
     - Balanced partition arrival at most 1.7 ns and late offsets at most 0.9 ns. The offset table
       gives each offset at every corner, and offsets are used only where placed timing needs them.
     - insertion and offset script
     - planned
   * - R12
     - Forwarding a repeated bin's write data into the read register made a loop of subtract,
       shift, add and two muxes of about 6.9 ns after derate, spread over 650 um of pins, where
       skew cannot help.
     - medium
     - No forwarding. The arbiter holds a bin whose address matches a write in flight, and the read
       registers sit with the loop logic.
     - test=repeat, placed slow-corner timing of the Welch loops
     - bench, flow run
   * - S1
     - Port prefixes ``snap_``, ``evt_`` and ``cfg_`` would break the whole-word naming rule.
     - style
     - ``snapshot_``, ``event_`` and ``config_``.
     - interface port table
     - document
   * - C1
     - Remotes 0 and 1 deliver bin 0 of spectrum n together, and the arbiter takes one in cycle t
       and the other in t+1. A ``capture_start`` between them made remote 0 start at n+1 and
       remote 1 at n, so all 16 products paired x0(n+1+i) with x1(n+i).
     - high
     - ``capture_start`` is sent when a lane's capture point passes bin 128 (``capture_marker``),
       so every lane starts at the same following spectrum for skews up to 96 bins. An ingress
       reset aborts the partition's capture with count 0.
     - test=skew
     - bench
   * - C2
     - The truncated average never follows a rise smaller than 2^alpha. With alpha = 8, a = 100 and
       p = 350 the step is 0 for ever, and alternating 100 and 300 sinks to 100 though the mean is
       200.
     - high
     - The low alpha bits of the lane's spectrum counter (the dither d) are added to p before the
       loop.
     - test=dither
     - bench
   * - C3
     - An asynchronous reset of one domain cleared data that a running domain was sampling. An APB
       write whose address and data flops cleared at different times could land at another address,
       and an rx reset cleared FIFO read pointers that fed the arbiter.
     - high
     - The bridge's payload registers are not reset. A domain that keeps running uses the other
       domain's reset only as a synchronous clear, synchronized on assertion too.
     - test=reset_apb, test=reset_ingress, test=reset_all
     - bench
   * - C4
     - One silent remote blocked the correlation, and the software start had two meanings that
       conflicted.
     - high
     - There are two commands. COMMAND.start starts a capture, and COMMAND.force_job freezes every
       armed partition (unfinished remotes count 0) and runs the job.
     - test=silent
     - bench
   * - C5
     - The partition's ingress budgets left out the 2.6 ns ``clk_rx`` trunk. A partition clean on
       its own would fail in the top, with ``tready`` at the chip port at 11.09 ns against 8.49 ns
       allowed and the ingress flops clocked about 4.1 ns late for hold.
     - high
     - The ingress budgets are referenced to the chip's ``clk_rx`` port at each corner, through
       the trunk and the partition's own tree as measured on the placed top (2.5 ns slow, 1.3 ns
       fast), and the hold padding sits inside the partition.
     - the partition's ingress constraints, flat timing of the top
     - flow run
   * - C6
     - After an APB reset alone, an old partition acknowledge could answer a new access. Mask word X
       was read while both remotes burst, APB was reset, and the read of word Y returned X.
     - high
     - The configuration bus master, reset only by ``rst_core_n``, finishes every access it started
       and discards the reply after an APB reset. New accesses wait until it is idle.
     - test=reset_apb
     - bench

The first pass also noted a margin that is not a fault. A 16-entry ingress FIFO keeps less than one
entry to spare when both remotes burst a whole spectrum at one beat per ``clk_rx`` cycle (0.4
entries by the derivation in the specification, section Ingress). test=saturation starts that
burst from empty FIFOs and checks that ``tready`` stays high. It failed at depth 16 (``tready`` fell
at beats 235 to 248), and the FIFO now has 32 entries; the run passes.

Release 1.1 ECO
===============

The ECO plan (specification, section Release 1.1 ECO) was reviewed from the requirements, the
specification and the interface document alone, before the ECO was built. The review worked through
resets of one domain, the bridge's crossing, mode changes to ``shift``, hold at the fast corner and
placement room, and found E1 to E17. The plan and the interface document were fixed for each, and
the rows below say where it is checked. "sign-off" is the sign-off run of the ECO top, and "own
check" one of the project's scripts on the ECO top.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 27 22 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - E1
     - The plan put each new flop at the centre of its connections, about 240 um from the read-data
       flop whose clock leaf it was to join, while its timing section assumed the flops sat at the
       read-data end. The room figure covered a single window that did not hold the cells.
     - medium
     - A new flop starts on its read-data flop and only the gates float. The plan gives the two
       groups of read-data flops and the fill along the whole register file.
     - the ECO's change report, frozen check (no start cell moved)
     - sign-off
   * - E2
     - If the register file read the bridge's payload straight from the ``clk_apb`` registers, the
       eight new flops would be unconstrained ends of a crossing.
     - medium
     - No change. The payload is loaded into ``clk_core`` registers of the bridge's core side on the
       synchronized request, so the new flops are core to core. The plan now says so.
     - crossings check of the ECO top
     - sign-off
   * - E3
     - A handler that reads IRQ_STATUS, then EVENT_SOURCE, and clears IRQ_STATUS before it clears
       EVENT_SOURCE loses an overflow of partition 1 that arrives in between: EVENT_SOURCE[1] = 1,
       IRQ_STATUS[2] = 0 and ``irq`` low.
     - medium
     - The interface document gives the handler's order: clear IRQ_STATUS[2] and [3] first, then
       read EVENT_SOURCE and write the value back.
     - test=event_handler (the documented handler against a second event at 67 offsets; the
       other order, in a scratch copy, loses it)
     - bench
   * - E4
     - The rule "set in the cycle in which IRQ_STATUS[2] or [3] is set" sets nothing for a second
       partition's overflow while IRQ_STATUS[2] is already 1, and reads as setting both bits of a
       partition for one event.
     - medium
     - The interface document sets EVENT_SOURCE[p] by every ``event_overflow`` pulse and
       EVENT_SOURCE[4+p] by every ``event_error`` pulse of partition p, whatever IRQ_STATUS holds.
     - test=event_source
     - bench
   * - E5
     - By the plan's own outline formula the top's utilization came to 52.7%, under the 56% target.
     - medium
     - No change. The formula counts the whole die as core. The measured utilization of the routed
       1.0 top is 56.61% (run r27), and the ECO adds under 0.2 points.
     - outline check of the ECO top
     - own check
   * - E6
     - "An APB reset alone leaves EVENT_SOURCE as it is" is false for a write-one-to-clear that the
       core side took before the reset: the clear is done.
     - low
     - Reworded: ``rst_apb_n`` does not reset EVENT_SOURCE, and a taken write is done whole.
     - test=event_resets
     - bench
   * - E7
     - Clock skew was not among the repairs, and new sinks and buffers on 1.0 leaves move the
       arrivals of 1.0 flops, with 55 ps left of the 0.6 ns limit at the slow corner.
     - low
     - The flat clock checks run on the ECO top in both modes at every corner.
     - flat clocks on the ECO top
     - own check
   * - E8
     - Copied leaf buffers were not counted, and the rule read as one copy for each new flop.
     - low
     - One copy for each group of new flops, two in all, counted in the estimates.
     - the ECO's change report
     - flow run
   * - E9
     - Hold was planned at the fast corner only, while the shortest new path, the scan connection to
       the new flop, exists only in ``shift``.
     - low
     - Repairs and checks cover both modes at both corners.
     - slack check of the ECO top
     - sign-off
   * - E10
     - The reset pins of the new flops were not covered: their driver, recovery and removal, and the
       fanout of the reset net.
     - low
     - The plan names the register file's reset net behind the core reset synchronizer. Recovery and
       removal are timed, and the load is repaired for fanout and slew.
     - slack and electrical checks of the ECO top
     - sign-off
   * - E11
     - The goal of no start cell moved did not cover resizing, and repairs could size 1.0 drivers.
     - low
     - Every 1.0 cell is dont_touch during the repairs, and a goal holds resized start cells at 0.
     - frozen figures and goals
     - sign-off
   * - E12
     - The order of fill and repair was unclear, so repairs might find no free sites.
     - low
     - Fill is removed first and placed again after the last detailed route.
     - the ECO script
     - flow run
   * - E13
     - The interface gave no outcome for a read of EVENT_SOURCE or IRQ_STATUS in the cycle of an
       event.
     - low
     - A row in Where requests meet: the read returns the value before the event.
     - test=event_same_cycle
     - bench
   * - E14
     - A read of 0x0024 near a core reset ends with PSLVERR in either release, so the release probe
       could take a 1.1 chip for 1.0.
     - low
     - The probe is valid once an access has completed without PSLVERR.
     - interface document
     - document
   * - E15
     - The plan gave no home for its goals, no frozen table, and no fixed seed for the derivation.
     - low
     - The plan names the ECO's sign-off configuration, its frozen table and goals, and the fixed
       seed.
     - frozen and goals checks
     - sign-off
   * - E16
     - The core reset's list in section Resets did not name EVENT_SOURCE.
     - low
     - Added.
     - test=event_resets
     - bench
   * - E17
     - The result SRAM's area was given as 150,075 um2, against 784.48 x 191.34 = 150,102 um2.
     - low
     - Corrected in the outline table. The outline rests on the macro's LEF, so no figure moves.
     - outline check
     - own check

Release 2.0 area plan
=====================

The area plan (specification, section Release 2.0 area plan) was reviewed after its RTL change,
from the specification, the interface document, the changed ingress FIFO and detector lane, the
FIFO's unit testbench, the partition's constraints and its flow settings. The review worked through
spectrum edges, gaps and bursts, then crossings and resets, scan and test, and timing. For timing
the partition was synthesized from the RTL of commit 704139d and laid out to the filled database
with the flow's own settings, called the review layout below. Its figures come from the
flow's timing on extracted wires at the slow and fast corners. The review found A1 to A5, and the
fixes below were made after it.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 27 22 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - A1
     - Both remotes send two spectra back to back at one beat per ``clk_rx`` cycle. Release 1.1
       takes every beat (write-side count 27 of 32). The 24-entry FIFO lowers ``tready`` in every
       burst and holds back 85 and 80 beats over 24 bursts (unit testbench, burst test with two
       spectra per burst, seed 1), so ``rx0_tready``, ``rx1_tready`` and ``event_overflow``
       change at the ports. The plan's claim that no port sees a change rests on a burst limit
       that only the depth derivation assumes. The interface document states none.
     - medium
     - State the limit in the interface document (section Ingress streams) and in section Ingress:
       after a spectrum sent at one beat per cycle, a remote leaves at least 32 ``clk_rx`` cycles
       without ``tvalid`` before its next spectrum. With that gap the double burst peaks at the
       single burst's count of about 23 at a core period of 8.8 ns, and the mean rate of 51.2 M
       bins/s leaves 51 such cycles per spectrum. The other way is 28 entries (56-state pointers,
       code offset 4), which take the double burst with no beat held back, for about 21,000 um2
       more than 24 entries.
     - Limit stated in both documents. The unit testbench's ``double_burst`` test sends two
       spectra per burst with the gap as a parameter, judges a gap of 32 cycles and reports a gap
       of 0. Release 1.1's acceptance of the double burst is listed as a change in the README.
     - bench
   * - A2
     - The ingress budgets assume a register arrival of 2.5 ns (slow) and 1.3 ns (fast) from the
       chip's ``clk_rx`` pin, run r14's 2.36 to 2.46 and 1.23 to 1.29 ns rounded up. With the rows
       below their clock gates, the partition's own ``clk_rx`` tree grew from 0.876 to about 1.07
       ns at the slow corner and from 0.391 to about 0.46 ns at the fast one (release 1.1 from run
       r06 and the flat checks of r27, release 2.0 from the review layout). On r14's trunk the
       arrival becomes 2.55 to 2.65 ns and 1.30 to 1.36 ns. The partition then checks ingress hold
       against up to 0.15 ns too little early arrival, and ``tready`` against an output delay up
       to 0.15 ns short.
     - low
     - Measure the arrival on the placed 2.0 top, then update the ingress budget table and the
       partition's ``rx_arrival`` figures (about 2.7 and 1.4 ns), or hold the partition's
       ``clk_rx`` insertion to its release 1.1 value. The review layout keeps 0.15 ns of hold on
       ``rx1_tdata[15]`` at the fast corner, where the shortfall is at most 0.06 ns, so no path
       fails yet.
     - Measured on the routed 2.0 top (run r32): the mean arrival at the ingress registers is
       2.44 ns at the slow corner and 1.13 ns at the fast one, inside the 2.5 and 1.3 ns that the
       budgets assume, so the budgets stand; flat timing passes at three corners
     - flow run
   * - A3
     - The plan says that the detector lane is proved equal to the release 1.1 lane by sequential
       equivalence. No such proof is in the repository or the run records, and the commit that
       changed the lane cites the bench alone. The only proof of RTL against earlier RTL,
       ``make equiv-frozen``, compares with the frozen RTL of b44d71b and cannot pass on release
       2.0, because the 24-entry FIFO lowers ``tready`` at 19 to 24 entries where the frozen one
       does at 27 to 32 (unit testbench, overload test).
     - low
     - Prove the 2.0 lane against the 1.1 lane alone, with the window registers paired, or keep a
       comparison bench of the two lanes in ``make unit-benches``. Rebase ``make equiv-frozen`` on
       release 1.1 with the ingress FIFOs left out, or retire it from the README.
     - ``make equiv-units``, a proof of the 2.0 lane against the 1.1 lane with the window
       registers paired. ``make equiv-frozen`` is retired, since the FIFO is not equivalent by
       design and the unit testbench compares it.
     - own check
   * - A4
     - Section Outlines adds "the spare cells (section Spare cells)" to the netlist area, but the
       specification has no such section. The count, cells, placement and tie-offs of the spares
       are not given, so the outline after them cannot be computed. At the formula's 5% growth
       the die goal of 1.75 mm2 leaves room for about 32,600 um2 of spares in the scan netlist,
       and the review layout routes at 57.74% without any (standard-cell area 710,955 um2, 8.3%
       over the scan netlist).
     - low
     - Write section Spare cells with the cells, count and area, their placement, tied inputs and
       open outputs, and how equivalence, scan and the unread-input list treat them. Recompute the
       outline with the measured growth.
     - Section Spare cells written. The outline formula adds the spares' share, and the growth
       allowance is now 7.0% after the 8.3% measured.
     - outline check
   * - A5
     - Section Ingress says that the 24-entry FIFO drops beats from a core period of 8.81 ns on.
       No beat is dropped. At 8.81 ns ``tready`` falls and holds back 5 and 8 beats in 24 bursts,
       and every beat is delivered (unit testbench, burst test at 8.81 ns). A reader takes "drop"
       as a loss, which the interface rules out.
     - low
     - "``tready`` falls in some bursts from 8.81 ns on".
     - Reworded.
     - unit testbench, burst test at 8.81 ns

The following was checked and found sound:

- The pointer code. The 48 codes are the reflected Gray code of the count plus 8, every step
  including 47 to 0 changes one bit, and pointer 0 crosses as 0. ``make unit-benches`` passes all
  its runs (three seeds, core periods of 8.6 to 8.8 ns, jittered synchronizers).
- Equality with release 1.1. The two FIFOs stay cycle-equal up to a release 1.1 write-side count of
  23, not only the testbench's limit of 20. With the limit raised to 23 in a copy, the double
  burst of A1 compared 12,112 and 12,201 ``clk_rx`` cycles without a difference.
- Resets. The unit testbench's reset and overload tests pass, and so does the four-state reset
  simulation of the RTL (``make reset-simulation``, 501 of 501). An asynchronous reset drops the
  gate enable through ``tready``. Only the row under the write pointer can see a short clock pulse
  when that meets the clock edge, and the row is emptied with the FIFO.
- The detector lane. A co-simulation of the 2.0 and 1.1 lanes over 4 million cycles (spectra of 1
  to 256 bins with and without gaps, ``scale`` changed every 16 cycles on average, flat spectra at a
  scale of 1.0, averages up to all ones) found no difference. It fails on a compare of greater or
  equal in J3 and on ``scale`` read one cycle late. ``scale`` still enters in the J2-to-J3 step.
- Scan. The rows sit in the two ``clk_rx`` chains (1,000 flops each), the gates pass the clock
  under ``scan_en``, and the scan shift simulation of the review layout passes on all six chains.
- Timing of the review layout. Setup slack is +1.104 ns (func, slow) and hold slack +0.071 ns
  (func, fast) and +0.053 ns (shift, fast), with no router violation. The detector's J1, J2 and J3
  ends keep +1.345, +1.331 and +1.410 ns at the slow corner, although synthesis alone left -0.671
  ns on ``j2_product``. The gate enable from ``rx0_tvalid`` has +3.29 ns of setup (slow) and +0.34
  ns of hold (fast). Ingress hold is +0.95 ns (slow) and +0.15 ns (fast), and ``tready`` setup
  +3.68 and +5.36 ns. The tree balances through the gates. At the slow corner the gated rows see
  1.014 to 1.092 ns and the other ``clk_rx`` flops 0.994 to 1.051 ns, against a mean of 1.054 ns,
  so no port register lies more than 0.06 ns from the mean against the 300 ps rule.
- The partition bench and the gate-level runs of sign-off pass on the 2.0 RTL, the synthesized
  netlist and the review layout (bench 16 of 16 items, gate-level runs 24 of 24, figures as in
  release 1.1).

Notes, risks that have no failing case:

- The comment above the FIFO's storage rows says that the gate's hold on ``rx_tvalid`` is tighter
  than the rows'. It is the other way round. The gate's clock pin sits about 0.55 ns ahead of the
  rows, which eases hold (+0.34 against +0.15 ns at the fast corner) and tightens setup, where the
  gate's library setup is 0.45 ns.
- ``scan_en`` reaches the 48 gates' test pins untimed, because both modes fix it by case
  analysis, as for the scan flops. A row whose gate is closed would miss the first shift edge if
  ``scan_en`` rose after it, so the shift sequence must raise ``scan_en`` at least a cycle ahead,
  as the scan shift simulation does.
- No capture mode is timed or simulated. (Since commit b7a5232 flat timing has capture sessions,
  which give the ``shift`` mode's slacks on run r34: Flat checks of the r06 partition and the r08
  top, section Capture mode. It is still not simulated.) In a capture cycle a row loads only when the pattern sets
  ``tvalid``, ``tready`` and the write pointer to open it. Test generation must model the gate
  latches, and a row's data pins are tested only by patterns that open that row.
- Growth from the scan netlist to routing is 8.3% against the allowance of 5%, before any spare
  cell (A4). The outline check asks for at least 56% and passes.
- Unchanged from release 1.1: ``rst_rx_n`` alone clears the write pointer and ``rx_active``
  together. If a core edge takes a half-cleared pointer while the ``rx_active`` synchronizer
  resolves late, ``head_valid`` can be high for one core cycle on an empty FIFO and one stale entry
  is popped before ``core_ready`` falls. The restart that follows rewrites the lane's Welch state,
  but an armed lane could trigger on that bin.

Not checked here: a whole sign-off of the 2.0 partition, the top's layout and flat timing, the
equivalence runs, the gate-level reset simulation, the typical corner, power and IR drop.

Release 2.1 rx reset fix
========================

Release 2.1 closes the stale entry above. ``rst_rx_n`` joins the clear of the core side's rx reset
synchronizer in each ingress FIFO (``reset_n = core_reset_n & rx_reset_raw_n``), so that
``core_active`` falls before the cleared write pointer can reach ``write_gray_core``. It is a patch
in ``eco/`` and a metal-only ECO on the routed 2.0 partition with one spare AND2 per FIFO. The fix
was reviewed before its ECO script, from the specification, the FIFO's RTL, the constraints, the
2.0 partition's timing and the patch. The review worked through ``rst_rx_n`` alone in every phase
of a transfer, ``rst_core_n`` alone, both together, both reset edges, the minimum length, scan,
the timing of the new paths and the metastability of ``core_active``. A probe bench (one patched
FIFO with the late-bit synchronizer model on every synchronizer and on ``core_active``, separate
delays from ``rst_rx_n`` to each side, 2,000 to 3,000 resets per run at random phases) gave 31
stale pops on the 2.0 FIFO and none on the patched one for core-side lags of -4.5 to +7.3 ns. At
+7.8 ns it failed, where the argument of R1 says it must. No finding is a fault. Every make target named
below passed in the release run r41 of 2.1; the probe runs were not repeated there.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - case and finding
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - ``rst_rx_n`` alone in every phase, every synchronizer and ``core_active`` possibly late. No
       stale or duplicate entry leaves while the core side's clear reaches ``core_active`` less
       than about 7.5 ns after the rx side's clear first moves a ``write_gray`` bit. The port
       bound and the clear-to-output delay give about 3.5 ns.
     - none
     - none needed
     - ``make eco-rx-reset`` (passes, 4 seeds) and ``make eco-rx-reset-base`` (the 2.0 FIFO shows
       the stale entry in every seed); probe runs
   * - R2
     - Timing of the new paths. Recovery at the new clear pins from ``rst_rx_n`` falls under the
       existing 3.0 ns bound from the ports, removal is false as for the other raw reset paths,
       and the branch from ``core_reset_n`` is a timed ``clk_core`` path. No new exception. The
       clear-to-output arc is not timed by the flow, and the constraints' comment that the raw
       resets reach only reset synchronizers no longer describes ``rst_rx_n``.
     - weakness
     - reword the comment in the 2.1 constraints; time the clear arc once
     - ``eco/rx_reset_constraints.patch``; ``make eco-clear-arc``: 1.29 ns from the pin to
       ``core_active`` at the slow corner and 0.55 ns at the fast one, against 4 ns with the setup
       time
   * - R3
     - The ECO's own slack was not shown before the script.
     - weakness
     - re-time the routed ECO database
     - run r40: sign-off recovery +0.623 ns on the new clear of ``u_fifo1`` (slow), +2.003 ns
       (fast); hold +0.095 ns, unchanged
   * - R4
     - ``rst_core_n`` alone, and both resets in either order or overlapping: unchanged function.
     - none
     - none needed
     - probe runs; the unit testbench's reset test
   * - R5
     - Release of ``rst_rx_n`` and the release order: ``stage1`` may go metastable as before;
       the release latency and ``tready`` are unchanged.
     - none
     - none needed
     - unit testbench reset test; probe runs
   * - R6
     - Minimum length: 66 ns still holds for the rx side. The core side now takes any pulse that
       meets the flop's minimum clear width (0.3 to 20 ns pulses gave no error).
     - none
     - none needed
     - probe runs
   * - R7
     - A runt on ``rst_rx_n`` that clears only the core side restarts its read pointer while the
       write pointer stays, so old rows are read again. Outside the specification's 66 ns rule.
     - weakness
     - the interface document asks for glitch-free raw resets; the top's reset source to be
       confirmed
     - open
   * - R8
     - Scan: the clear is ``rst_core_n & rst_rx_n`` under ``scan_mode``, both from ports, held
       inactive in shift; the two flops stay out of the chains.
     - none
     - none needed
     - equivalence of the ECO netlist with scan held off (sign-off of run r40)
   * - R9
     - ``core_active`` is now a one-flop synchronizer of the assertion. Its paths keep 3.39 ns of
       slack at the slow corner for resolution, about 2 x 10^4 years between failures per FIFO
       at one assertion per second with a time constant of 0.15 ns.
     - weakness (accepted)
     - record the figure, and keep 2.0 ns of slack on paths from ``u_fifo*.core_active``
     - ``make eco-clear-arc`` holds at least 2.0 ns at both corners: 3.49 ns at the slow corner on
       the ECO partition, in the flow's own extraction
   * - R10
     - ``core_ready`` falls one core cycle earlier (up to two). ``tready`` is unchanged. On an
       abort, the capture counts and ``capture_frozen`` move one or two cycles earlier, and the
       last one or two beats per lane are dropped.
     - none (function); the specification needs the timing
     - specification and interface text
     - comparison testbench with an ingress reset, against the release 1.1 reference with the
       same clear
   * - R11
     - The unit testbench's reset test passed the 2.0 FIFO with late synchronizers.
     - weakness
     - new test ``rx_reset_alone`` (448 resets per seed at 0.29 ns steps after the last write
       and after the drain, both FIFOs)
     - ``make eco-rx-reset eco-rx-reset-base``, with the test ``rx_reset_skew`` for a late
       ``core_active``, arrivals up to 3.0 ns apart at the two sides and pointers past row 7;
       the main bench's test ``rx_reset_alone`` at the partition's ports
   * - R12
     - The release 1.1 reference models of the comparison testbenches carry the same clear, so
       they are no longer release 1.1 alone.
     - weakness
     - the change is a patch in ``eco/`` on a copy, so a regenerated reference keeps it; the
       record says so
     - ``make unit-compare`` on the patched copy
   * - R13
     - Spare cells: the nearest AND2 of two groups, x1y4 and x1y5, one per FIFO.
     - none
     - release their don't-touch marks, list them as used
     - run r40; ``make eco-check-spares`` names the two as used, and showed the tie nets of their
       groups without their don't-touch mark, which the ECO script now restores
   * - R14
     - The patch comment counts edges from the pin, not from the clear's arrival, and the
       specification's rule on asynchronous clears needs its exception.
     - weakness (documentation)
     - specification text (section Reset of one domain alone, release 2.1)
     - this change
   * - R15
     - Alternatives: clearing ``core_active`` or ``u_rx_active_sync`` directly puts an
       asynchronous change on many flops; a third pointer stage does not close the race. A fix
       that keeps the rule, clearing ``write_gray`` synchronously only after ``rx_active`` has
       been low for two rx cycles, needs new RTL.
     - none
     - weigh at the next RTL release
     - none

Release 3.0 timing plan
=======================

The 140 MHz plan (specification, section Release 3.0 timing plan) was reviewed from the
requirements, the specification, the flow scripts and constraints at commit e4b16b2 and the layouts
and sign-off runs of run r45, by a reviewer with no part in the plan, with timing sessions of its
own on copies of those databases. The review worked through every offset SRAM at both corners on
both sides, hold at the SRAM outputs and loop registers with the offsets in ``shift`` at the fast
corner, the two-port macros with their read and write clocks apart, the Welch loops, the detector,
the engines, the partition boundary, the clock limits, the cycle count, the reset bounds and the
resolution of ``core_active``, the two-flop synchronizers and the FIFO rows' clock gates.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - T1
     - Flat ``func`` setup at the slow corner: ``rst_rx_n`` into the FIFO rx reset synchronizers
       of ``u_pair2`` and ``u_pair3`` misses the top's bound of one core period by 0.783 ns
       (2.214 ns of ``clk_rx`` reference arrival, 4.67 ns of top wire with two ``buf_1``
       repeaters, 0.83 ns inside the partition). The top's own run ends the path at the
       partition pin, where it meets, and the plan's classes were timed level by level.
     - high
     - The top's bound stays at 8.5106 ns, the 117.5 MHz period: the resets' timing is the
       partitions' own 3.0 ns and the minimum lengths, and the bound only keeps the top's reset
       wires short. An explicit bound at the partition pins was tried and dropped, since the flow's
       reference for the top's ``clk_rx`` port delays, with no ``clk_rx`` register at the top, is
       not sign-off's. The bound still counts the reference arrival, and the top's wire still
       takes more than a 140 MHz period less 3.0 ns (weakness in the README).
     - ``make flat-timing`` (``func``, three corners), run r50
   * - T2
     - ``core_active``, the one-flop synchronizer of the rx reset's assertion, kept 1.961 ns of
       resolution time on sign-off parasitics (2.147 ns on the flow's extraction), under the 2.0
       ns floor, and the specification still gave 3.39 ns and 2 x 10^4 years. With the
       specification's 0.15 ns and one assertion a second that is about 1.2 years a FIFO, and 56
       days for the eight FIFOs of a chip.
     - high
     - Paths from ``core_active`` are bounded to 3.8 ns in the partition's constraints, which
       leaves at least 3.3 ns of the period for resolution on sign-off's own parasitics, and the
       clear-arc check's floor is 3.3 ns. The specification gives the figure again.
     - sign-off slack of the partition; ``make clear-arc``, run r50
   * - T3
     - Flat ``shift`` at the slow corner: the scan clock's skew over the three trees is 0.623 ns
       against 0.6 ns, since the scan legs lined up the centres of the trees' windows and the early
       SRAM read clocks set the early end of the core tree's. Lining up the latest sinks instead
       put ``clk_rx`` up to 0.34 ns later, and flat ``shift`` hold at the fast corner then missed by
       0.057 ns at the partitions' ``u_read_pointer_sync.stage1``, whose 0.3 ns of hold uncertainty
       in the partition's ``shift`` constraints no longer covered the top's skew.
     - medium
     - The legs line up the latest sinks, and the first stages of the partition's synchronizers
       keep 0.45 ns of hold uncertainty in ``shift``. The first release run (r48) then showed
       0.615 ns over flops and SRAM pins in ``func``, from the Welch SRAMs' write clock pins that
       the tree left 0.3 ns early, which the flow now brings to the mean arrival.
     - ``make flat-clock`` and ``make flat-timing`` (``shift`` and capture, three corners), run r50
   * - T4
     - The offset table's planned values are the placed trees' own, so the 150 ps rule checks only
       placement against routing. Against the flow's aim (-0.75 and -0.8 ns) three routed offsets
       are more than 150 ps off, and the plan counts from the pin's own level while the flat check
       counts over both. The ``u_mask`` and ``u_result`` reads had +0.098 and +0.014 ns on balanced
       clocks, too little to rely on, which the first rule does not put as a number.
     - low
     - The table keeps the placed values as the plan, and the record says so; the aim is a target
       of the flow's search, not a plan. The two small margins are the reason for their offsets.
       In r48 the top's offset routed 0.171 ns later than placed, over the tolerance, from a tap
       at the spine's centre; the top now aims at -0.45 ns, which takes a nearer tap.
     - ``make flat-clock``, run r50
   * - T5
     - Stale or loose statements: the write-side argument of the plan quoted 0.5 ns of offset for
       routed offsets of 0.60 to 0.92 ns; the outline of the top changed with its 16 um margins;
       the 140 MHz ingress sentence sat in the 117.5 MHz derivation, and the steady load at 140 MHz
       is 73.1%; the interface and integration documents gave 117.5 MHz at e4b16b2; the two-port
       rule is better put in clock edges now that the two clocks of a macro are apart.
     - low
     - documents corrected
     - this change

The following was checked and found sound: SRAM read setup at both corners (worst +0.275 ns,
``u_snapshot`` port A) and hold (1.81 ns and more); the write sides of the early macros (worst
+1.886 ns at ``u_snapshot`` port A) and the balanced write ports (``u_average`` ``B_DIN`` +0.606,
``u_peak`` +0.519 ns); hold at the SRAM inputs in every mode (worst +0.067 ns at ``u_result``);
routed offsets within 0.107 ns of their plan and at most 0.918 ns, with 37 to 67 ps of clock slew;
the next read of a word at port A at least one edge after its write at port B, 6.55 ns at the slow
corner; the detector judge (+0.479), the engines' product, sum and accumulate stages (+0.444,
+0.717, +0.225 ns) and ``irq`` (+1.063 ns); the partition boundary flat (+3.817 and +2.695 ns,
hold +0.227 and +0.372 ns); the top's scan ports in ``func``; the clock insertion limits (2.968 and
1.486 ns at the slow corner); the job's 3,821 cycles; the 3.0 ns bound of ``rst_rx_n`` inside the
partition (+0.913 ns) and the clear into ``core_active`` (1.80 ns against 4.0 ns); the two-flop
synchronizers (6.1 ns of resolution at worst); the FIFO rows' clock gates; the hold cell area.

Not checked: the macros' own rules for two ports on one word and a minimum cycle, which the kit
does not give; the SRAMs at -40 C, whose fast views are at -55 C; the metastability constants,
which the kit does not characterize (the review used the specification's 0.15 ns and the window
that its own figure implies).

Release 3.1 power plan
======================

The power plan (specification, section Release 3.1 power plan) was reviewed from the
requirements, the specification and the RTL of the partition's gates at commit 0ac6ff7, with the
top's measures read from the plan and the top's RTL, by a reviewer with no part in the plan. The
review worked through every assignment of every gated register, the gates' enables at 140 MHz on
the placed tree of run r51, synchronizers and crossing registers, ``shift`` and capture mode,
hold of the shift registers that lost their multiplexers, skew of gated and free branches, the
offsets of the SRAM clock pins, configuration writes, RESTART, FIFO resets and ``rst_rx_n`` alone
against the comparison testbench, the peak write against the arbiter's hold of a repeated bin,
the cycle count, the unit proof and equivalence of the gated netlists, and mutants inside
enables.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - P1
     - The plan listed clock gates on the judge stages J1 to J4 with "no value at the capture
       point changes". Gated by the stage before's step, a lane that takes a core reset right
       after a shift keeps stale judge data: over 20 bins release 1.1's ``capture_raw`` and
       ``capture_bin`` go on to 1011 and 11 while the gated lane stops at 1007 and 7, with
       ``capture_valid`` low in both. The unit proof left 244 of 2,249 points unproven there.
     - medium
     - The judge-stage gates are not kept (2.3 mW in run r51), and the plan says why. No port
       showed the difference, since capture reads the capture point only when it is valid.
     - ``make equiv-units`` passes on the lane without them, and fails on it with them
   * - P2
     - Read literally, two top measures hang a job. A gate on ``issue_valid`` that follows
       ``active`` closes at the edge after the last spectrum and holds ``issue_valid`` high, and a
       gate on ``result_valid`` that follows ``sum_valid`` misses the ``result_taken`` of the last
       bin, so ``busy`` stays high and the result writer writes in every cycle. The register
       file's ``access_read_data`` and ``access_error``, which ``clk_apb`` samples, were in the
       plan's list of gated registers.
     - low
     - The plan now says that only data is gated, with valid, step and handshake bits on the
       free clock, and keeps the two crossing registers on the free clock by name. The top's RTL
       was written so.
     - top bench, every run (a hung job fails its watchdog); sign-off's crossings check
   * - P3
     - An enable that opens too often costs only power and passes every other check. With a
       snapshot channel's stage 3 enable tied high, or the peak compare written ``>=``, the
       comparison testbench still passes with no mismatch, and sign-off counts such mutants as
       having no effect.
     - low
     - ``make power-gates`` holds each gate's open rate in the workload to a limit for its unit
       and gives the peak macro's writes per bin, from the sign-off power runs. It is a step of
       ``make signoff``.
     - ``make power-gates``; seen to fail with that channel gate's enable held high
   * - P4
     - Figures and text: the saving was 32% of 44.2 mW and not 26%, the window gates' saving in
       service was 6 mW and not 5, the bin lists keep enable flops for their slot decode, and the
       integration notes gave two places with clock gates and said nothing of the gate latches in
       capture mode.
     - low
     - documents corrected
     - this change

The following was checked and found sound: every load, clear and restart of a gated register is
covered by its gate's enable, and registers with an asynchronous reset keep it; the comparison
testbench against release 1.1 passes every run with 0 mismatches, with an ingress reset in a
capture and a random start; the bench fails with the list gate's clear or arm left out or tied
open, the window gate enabled by ``bin_valid``, a queue row gate without the second lane, a
channel's data gate a cycle early and the peak write without its restart; the window gates see
the clock 1.0 ns ahead of their 995 flops and their enables keep +3.59 ns, and the worst enable is
a list gate's at +0.706 ns, from ``core_active`` under its 3.8 ns bound, which still leaves 4.05 ns
of resolution; gated and free ``clk_core`` flops span 0.133 ns at placement; the read offsets lie
at -0.73 to -0.83 ns and the write clock pins within 15 ps of the mean; the shift registers are
held by hold cells at +0.150 ns; the peak write keeps +0.545 ns and the arbiter's hold of a
repeated bin still covers it.

Faults of release 3.0
---------------------

Three faults of the signed-off release 3.0 are fixed in 3.1.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - F1
     - The top's raw resets kept the 8.5106 ns bound of the 117.5 MHz grade (T1), because the wire
       from the west pins to the east partitions took 4.67 ns through two ``buf_1`` repeaters. It
       was the design's tightest path, +0.138 ns flat and -0.062 ns with the kit's cell Liberty
       revision 0.1.4 (run r50).
     - medium
     - The flow rebuilds each raw reset wire at the clock tree stage as ``buf_16`` repeaters every
       800 um along the spine and a ``buf_8`` at the spine's edge for each partition pin, kept
       from repair. The top's wire to ``u_pair2`` takes 1.09 ns after routing (3.87 ns before, the
       flow's extraction), and the raw resets are bounded at the 140 MHz period.
     - ``make flat-timing`` and ``make flat-timing-kit-liberty``, the release run
   * - F2
     - The offset table's planned values were the placed trees' own measurement (T4), so the
       150 ps rule compared placement with routing of one layout.
     - medium
     - Each planned value now follows from the pin's window in the timing plan at the slow corner
       and the clock plan's insertion ratio at the others, and was fixed before the release 3.1
       layouts.
     - ``make flat-clock``, the release run
   * - F3
     - The README's releases table listed 3.0 between 2.0 and 2.1.
     - low
     - releases in order
     - this change
