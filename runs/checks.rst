Own checks and their failing inputs
===================================

Each check that the project writes was run once on an input made bad on purpose, in a scratch copy,
and failed as it should. The sign-off command's own checks are not listed here.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ``flow/check/floorplan_targets.tcl`` (``make check-floorplan``)
     - the peak macro moved by 60 um and turned to R0
     - 5 failures, exit 1
   * - ``flow/check/ci_checks.tcl`` (``make ci-flow``)
     - the snapshot macro on top of the mask, the average macro off the manufacturing grid, a
       ``VDDARRAY!`` pin left unconnected, and an SDC line that names no port
     - 8 failures, exit 1
   * - ``flow/check/ci_checks.tcl``, unconstrained endpoints
     - an SDC without the output delay of ``event_error``
     - ``check_setup`` failure, exit 1
   * - ``make top-check-route`` (overflow in the centre channel and margins)
     - the APB read-back pins placed beside the channel's mouth
     - 2,363 tracks over in the channel, exit 1
   * - bench, ``test=dither`` and ``test=workload``
     - the model with the dither removed
     - both runs end BENCH FAIL
   * - bench, ``test=reset_all``
     - the run without the random-start plusargs (an all-zero start)
     - BENCH FAIL, as the run requires a random start state
   * - bench, ``test=events``, decisions at the CFAR threshold
     - scratch copies of the detector: ``>=`` in place of ``>``, and the neighbour sum 1 too high
       below 16 neighbours; partition mutants 25 and 26 from their command files
     - BENCH FAIL in each (``cfar threshold 0 COUNTS remote 1: expected 5 got 10``; 9, 6 and 86
       mismatches), see ``b03-threshold-bench.rst``
   * - four-state bench (``make bench-four-state``)
     - the bench before commit cde4970, which read memory words that no write had reached
     - 20 of 24 runs pass, ``reset_apb`` and ``reset_all`` fail at both levels
       (``known PRDATA of read of 0x8518``), exit 2
   * - ``flow/check/held_files.sh`` (``make check-held-files``)
     - in the working tree, restored after: a line added to ``constraints/remote_pair_func.sdc``, a new file in
       ``rtl/common``, ``designs/tromso_uih.json`` moved away; then a line added to
       ``tb/tb_tromso_uih.sv``; then a list with a line that is no digest
     - ``FAIL changed file``, ``FAIL new file`` and ``FAIL missing file``, exit 1; ``FAIL changed
       file: tb/tb_tromso_uih.sv``, exit 1; ``unparsed lines``, exit 2
   * - ``rx_reset_alone`` test of the ingress FIFO unit testbench (``make eco-rx-reset``)
     - the released 2.0 FIFO in place of the patched one (``make eco-rx-reset-base`` runs it)
     - every seed of 1 to 4 (and 1 to 24 in a trial) fails with ``stale entry popped ... at core
       edge 3``, exit 2
   * - ``make eco-rx-reset-base``, which passes only if the 2.0 FIFO shows the stale entry
     - in a scratch copy, the patched FIFO in place of the 2.0 one
     - ``seed 1: no stale entry on the released FIFO``, exit 2
   * - ``flow/check/outline_targets.tcl`` (``make check-outline``, ``make top-check-outline``)
     - the routed top of run r07, and the partition of run r09
     - top: utilization 45.54% and both channels 25.4 um, 3 failures; partition: utilization
       55.48%, 1 failure; exit 1 each
   * - ``flow/check/outline_targets.tcl``, upper utilization bound of 57%
     - a release 2.0 partition laid out with the release 1.1 growth allowance of 5%
     - utilization 57.74%, 1 failure, exit 1
   * - ingress FIFO unit testbench (``make unit-benches``)
     - scratch copies of the 24-entry FIFO: the Gray decode offset off by one, a row's clock gate
       enabled for the next row, and a Gray offset of 0 (a code with two changing bits at the wrap)
     - the first two fail at once (``tready`` still low after the reset release, a wrong beat
       delivered); the third fails only in the jittered-synchronizer runs (a beat held back in
       the burst), on each of five seeds
   * - ingress FIFO unit testbench, ``double_burst`` judged
     - a gap of 3 ``clk_rx`` cycles between the two spectra, judged by ``+judge_short_gaps``
     - 69 failures (beats held back at the nominal clocks); a gap of 5 fails with 48 (release
       1.1's fill over 20). Gaps of 7 and 8 pass, so the judged check guards well below the
       32-cycle limit
   * - detector lane equivalence (``make equiv-units``)
     - scratch copies of the lane: a sum bit dropped, ``>=`` in place of ``>``, ``scale`` read a
       cycle late, and the flag without the judge gate
     - each leaves a point unproven and the target fails; the last also fails the check from
       reset
   * - ``flow/check/spare_cells.tcl`` (``make check-spares``, ``make top-check-spares``)
     - copies of the routed partition: one with the spare ``spare_x3y2_mux2_0`` removed, and one
       with ``spare_x1y1_nand2_0`` moved by 4.8 um, ``spare_x2y3_buf_0`` resized to
       ``sg13g2_buf_4`` and ``SCE`` of ``spare_x4y4_flop_0`` disconnected
     - removed: 3 failures (group incomplete, tie net no longer dont_touch, spare removed); second
       copy: 5 failures (group incomplete, input untied, cell not fixed, resized, moved); exit 1 each
   * - ``tb/tb_reset_states.sv`` (``make reset-simulation``, ``make reset-simulation-netlist``)
     - the reset of ``request`` taken out of a copy of ``apb_slave.sv``, and the same flop's
       ``RESET_B`` tied high in a copy of the routed top
     - 23 and 388 failures, exit 1 (see Reset states below)

Reset states
------------

The top runs in four states from an unknown start (no initial values). The clocks run on the
unknown state for 204 ns, then the three resets are asserted together and released after their
minimum lengths: ``rst_rx_n`` after 66 ns, ``rst_core_n`` and ``rst_apb_n`` after 80 ns. Every
input is idle and known, with ``scan_mode`` and ``scan_en`` at 0. The testbench is
``tb/tb_reset_states.sv``, and the same testbench runs on the RTL and on the routed netlists
(``build/tromso_uih/fill.v`` with ``build/remote_pair/fill.v`` in its four instances, the kit's cell
and SRAM models, no specify blocks).

It checks the signals below three times: 2 ns before the first release, 16 ``clk_rx`` cycles after
the last release, and again after the register reads. In reset every control output must be 0, as
the interface document requires under Ports in reset. After the release every ``rxN_tready`` must be
1 and everything else known. The reads are ID, STATUS, IRQ_STATUS, IRQ_ENABLE and the CONTROL
(0x0000_0204) and STATUS words of each partition, each with PSLVERR low and its reset value.

.. list-table::
   :header-rows: 1

   * - signals
     - why
   * - ``apb_pready``, ``apb_pslverr``, ``irq``, ``rx0_tready`` to ``rx7_tready``
     - the control outputs of the chip
   * - at each partition: ``rx0_tready``, ``rx1_tready``, ``capture_frozen``, ``capture_marker``,
       ``capture_count0``, ``capture_count1``, ``config_acknowledge``, ``event_trigger``,
       ``event_overflow``, ``event_error``
     - the partition's control outputs, which the top samples every cycle
   * - at each partition: ``capture_arm``, ``capture_start``, ``capture_freeze``,
       ``config_request``, ``snapshot_a_read``, ``snapshot_b_read``
     - the top's strobes into the partition, where an unknown one would start a capture, an access
       or a read
   * - the top's registers in ``flow/check/reset_states.txt``: reset synchronizer outputs, bridge
       handshake and its synchronizers, access engine state and strobes, IRQ_STATUS and IRQ_ENABLE,
       configuration master state and request, capture control pulses, flags and settle counts,
       the correlator's running flag and the valid bits of its pipeline
     - the state that decides what the top does next, so an unknown bit spreads to everything it
       enables

Data is not control and is left unchecked: ``apb_prdata`` outside a read, ``snapshot_a_data`` and
``snapshot_b_data``, ``config_read_data`` (valid only with the acknowledge), the bridge and
configuration bus payloads, the correlator's data path and counts, and the SRAM contents.
``scan_out`` carries unreset flops once the chains are stitched, so it is left out too.

In the netlist the listed registers are found by their flop instances, which synthesis names after
the RTL registers (one flop a bit, 209 bits against 84 RTL names). The generator
``flow/check/reset_states.py`` stops when a listed register has no flop. The netlist target reads
the netlists that are in the build folder and does not rebuild them.

.. list-table::
   :header-rows: 1

   * - run
     - checks
     - result
     - time (make target, 2 simulator threads)
   * - RTL
     - 501
     - pass
     - 0.6 s
   * - routed netlists
     - 876
     - pass
     - 3.0 s

The bad input on the RTL is a copy of ``apb_slave.sv`` without ``request <= 1'b0`` in its reset
branch::

    make reset-simulation TROMSO_UIH_RTL="$(ls rtl/tromso_uih/*.sv | grep -v apb_slave) build/reset/bad/apb_slave.sv"

    ERROR: tb/tb_reset_states.sv:203: in reset: u_apb_slave.request is unknown (x)
    ERROR: tb/tb_reset_states.sv:203: after release: u_bridge_core.access_start is unknown (x)
    ERROR: tb/tb_reset_states.sv:226: read of ID at 0000: no PREADY after 100 cycles (0)
    reset_states: 466 passed, 23 failed

The chip's own control outputs stayed known with this fault, because ``pready`` is cleared every
cycle. Only the top's control state showed it before the first access, which then never ended.

The bad input on the netlist is a copy of the routed top with ``RESET_B`` of the flop
``u_apb_slave.request`` tied to 1::

    make reset-simulation-netlist RESET_NETLISTS="build/reset/bad/tromso_uih_fill.v build/remote_pair/fill.v"

    ERROR: tb/tb_reset_states.sv:203: in reset: u_apb_slave.request is unknown (x)
    ERROR: tb/tb_reset_states.sv:114: after release: irq is unknown (0000000000000000000000000000000x)
    reset_states: 476 passed, 388 failed

Gates pass the unknown on where the RTL's ``if`` takes its else branch, so the netlist fails far
more widely, up to ``irq`` and every partition's strobes.

Flat checks and hand-off
------------------------

The flat checks take the partition's and the top's sign-off folders from make variables, so each
bad input below is a scratch folder or file under ``build/flat/bad`` (``build/h_sram/bad`` for the
SRAM clock pins, ``build/h_handoff/bad`` for the hand-off SDC files) named on the command line. The figures of the good runs are in
``flat-checks.rst``.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ``flow/check/flat_timing.tcl`` (``make flat-timing``)
     - the top's ``func`` SDC with ``core_period`` 7.0 ns instead of 8.5106
     - setup slack -0.522 ns, exit 1
   * - ``flow/check/flat_timing.tcl``
     - a top sign-off folder without its fast-corner SPEF
     - missing input, exit 1
   * - ``flow/check/clock_flat.tcl`` (``make flat-clock``)
     - a copy of the specification with a made-up offset entry for ``u_pair0/u_average.u_macro/A_CLK``
       (-0.5, -0.4 and -0.3 ns)
     - offset 0.203 ns from its planned value at the fast corner, exit 1
   * - ``flow/check/hold_area.tcl`` (``make hold-area``)
     - the limit lowered from 10% to 3%
     - 4.04% at the top, exit 1
   * - ``make handoff``
     - the partition's hand-off from a sign-off folder without its typical SPEF
     - missing input, exit 1
   * - ``flow/check/clock_flat.tcl``, ``shift`` sessions
     - the sign-off runs of r24, before the scan clock legs were balanced
     - skew over all flops 0.663 ns against 0.6 ns at the slow corner, exit 1
   * - ``flow/check/offset_paths.tcl`` (``make flat-offset-paths``)
     - a loop SRAM that no partition holds (``u_peaks.u_macro``), an unpaired loop list, and a loop
       SRAM without a write port
     - nothing to time, an unreadable list, no write pins; exit 1 each
   * - ``flow/check/readback_layout.py`` and ``readback_timing.tcl`` (``make handoff-readback``)
     - a copy of the hand-off without the LEF pin ``capture_arm``, and one without that port in the
       partition's fast Liberty
     - missing pin shape, unannotated SPEF pins and a Liberty warning; exit 2 each
       (``handoff-readback.rst``)
   * - ``flow/check/flat_timing.tcl``, capture sessions (``make flat-timing-capture-slow``, commit
       b7a5232)
     - a copy of the constraints whose top ``shift`` file sets a scan period of 4 ns
       (``FLAT_CONSTRAINTS``), on run r34's sign-off runs
     - setup slack -9.198 ns; exit 2 from make (``flat-checks.rst``, section Capture mode)
   * - ``flow/check/antenna_strict.py`` (``make top-antenna-strict``, commit c54605e)
     - a copy of r34's top GDS without its 1,148 ``sg13g2_antennanp`` cells (``ANTENNA_GDS``)
     - 120 items of rule Ant.b from Metal3 to TopMetal2; exit 2 from make
       (``r34-release-signoff.rst``)
   * - ``flow/check/readback_timing.tcl``, own Liberty view read after the slacks (commit 265b994)
     - a copy of r33's partition hand-off whose ``remote_pair_slow.lib`` renames the pin
       ``event_trigger``
     - the Liberty warning, the port without a pin and the pin without a port; exit 1
       (``handoff-readback.rst``, section Release 2.0)
   * - ``flow/check/readback_timing.tcl``, hand-off SDC files
     - a copy of the hand-off with ``source /opt/signoff/sdc.tcl`` put back at the head of
       ``remote_pair_func_slow.sdc``, and the committed ``tromso_uih_shift.sdc`` without its
       ``source`` line as ``tromso_uih_shift_fast.sdc``
     - ``source`` and ``at_mean_arrival`` unknown to the timer, the other eight sessions pass; exit 2
       (``handoff-readback.rst``)
   * - ``flow/lib/handoff_sdc.tcl`` (``make handoff``, plain SDC files)
     - a copy of the constraints whose partition ``func`` file adds ``set_ideal_network`` on
       ``rst_core_n``, which ``write_sdc`` leaves out
     - committed line not written, exit 2
   * - ``make equiv-frozen``
     - the recoded detector lane with ``judge`` reading ``window_valid[CENTRE]``
     - not equivalent, exit 2 (``r25-recoded-window.rst``)
   * - ``flow/lib/unit_cells.py`` (``make unit-counts``)
     - a netlist with one cell removed, an unknown pin, the SRAM LEFs left out, a missing netlist
     - exit 1 each
   * - ``flow/check/clock_flat.tcl``, SRAM clock pins
     - the skew limit lowered from 0.6 to 0.5 ns, and a copy of the top's ``func`` SDC that puts
       ``u_result.u_macro/A_CLK`` behind a 1.0 ns net (``set_assigned_delay -net``)
     - skew over flops and SRAM clock pins 0.545 ns at the slow corner in both modes, and 1.288 ns
       with the late pin; exit 1 each
   * - ``flow/check/clock_flat.tcl``, SRAM clock pins without an arrival
     - copies of the top's SDCs that stop the clocks (``set_sense -type clock -stop_propagation``)
       at every SRAM clock pin in ``func``, and at ``u_result.u_macro/A_CLK`` alone in ``shift``
     - none of the 29 pins timed, and the one pin without an arrival; exit 1 each
   * - ``flow/lib/eco_patch.py`` (``make eco-patch``)
     - the changed modules given as ``u_bridge_core.*`` in place of ``u_register_file.*``
     - 8 read-data registers changed outside the changed modules, exit 1 (before the readers of new
       registers were proved, the same input gave a patch without the read path and exit 0)
   * - ``make eco-equiv``
     - the ECO top against the release 1.0 RTL in place of the patched RTL
     - NOT-EQUIVALENT, the designs differ at ``apb_prdata[0]``, exit 1

The commands and their failing lines::

    make flat-timing-func-slow FLAT_CONSTRAINTS=build/flat/bad/constraints FLAT=build/flat/bad/out
    FAIL setup slack -0.522 ns

    make flat-timing-func-fast TOP_SIGNOFF=build/flat/bad/top_run FLAT=build/flat/bad/out
    FAIL missing input build/flat/bad/top_run/parasitics/fast_1p32V_m40C.spef

    make flat-clock-func-fast OFFSET_TABLE=build/flat/bad/spec.rst FLAT=build/flat/bad/out
    FAIL offset at u_pair0/u_average.u_macro/A_CLK -0.097 ns, planned -0.300 ns

    make hold-area-tromso_uih HOLD_AREA_LIMIT=3 FLAT=build/flat/bad/out
    FAIL hold cells take 4.04% of the standard-cell area, limit 3%

    make handoff-remote_pair PARTITION_SIGNOFF=build/flat/bad/top_run HANDOFF=build/flat/bad/handoff
    FAIL missing input build/flat/bad/top_run/parasitics/typ_1p20V_25C.spef

    make flat-clock-func-slow CLOCK_SKEW_LIMIT=0.5 FLAT=build/h_sram/bad/limit
    FAIL clk_core skew over flops and SRAM clock pins 0.545 ns over 0.5 ns

    make flat-clock-shift-slow CLOCK_SKEW_LIMIT=0.5 FLAT=build/h_sram/bad/limit
    FAIL clk_core skew over flops and SRAM clock pins 0.545 ns over 0.5 ns
    FAIL scan_clk skew over flops and SRAM clock pins of every tree 0.545 ns over 0.5 ns

    make flat-clock-func-slow FLAT_CONSTRAINTS=build/h_sram/bad/late_sram FLAT=build/h_sram/bad/late_sram_out
    FAIL clk_core skew over flops and SRAM clock pins 1.288 ns over 0.6 ns

    make flat-clock-func-slow FLAT_CONSTRAINTS=build/h_sram/bad/no_sram FLAT=build/h_sram/bad/no_sram_out
    FAIL none of the 29 SRAM clock pins has an arrival in func at slow

    make flat-clock-shift-fast FLAT_CONSTRAINTS=build/h_sram/bad/one_sram FLAT=build/h_sram/bad/one_sram_out
    FAIL SRAM clock pin u_result.u_macro/A_CLK has no arrival

    make -k -j4 handoff-readback HANDOFF=build/h_handoff/bad/source/handoff READBACK=build/h_handoff/bad/source/readback
    FAIL read_sdc remote_pair_func_slow.sdc: Error: remote_pair_func_slow.sdc, 1 invalid command name "source"
    FAIL read_sdc tromso_uih_shift_fast.sdc: Error: tromso_uih_shift_fast.sdc, 43 invalid command name "at_mean_arrival"

    make handoff-sdc-remote_pair-func-slow FLAT_CONSTRAINTS=build/h_handoff/bad/ideal/constraints FLAT=build/h_handoff/bad/ideal/out
    FAIL set_ideal_network [get_ports rst_core_n] is not written for 1 of 1 names, first rst_core_n

    python3 flow/lib/eco_patch.py ... --scope 'u_bridge_core.*'
    registers changed outside the changed modules: 8 u_register_file.access_read_data[0]$_DFFE_PN0P_ ...
    the new netlist changes registers outside the changed modules, drops registers or changes outputs

    EQUIV_BLACKBOXES=remote_pair sh tools/equiv.sh ... build/tromso_uih/synth/reference.v build/eco/final/tromso_uih.v ...
    the designs differ at apb_prdata[0] in frame 820; suspect cell eco_cell_22 (sg13g2_nor3_1)

Each make call ended with exit status 2 from its failed session. The patch derivation and the
equivalence script ran from the shell with the arguments of their make targets.

Release 3.0
-----------

The clear-arc check now finds the rx reset clear at the two reset pins of each FIFO's
``u_rx_reset_sync`` and holds the resolution time of ``core_active`` to 3.3 ns against the period,
with the constraints' 3.8 ns bound on its paths taken out for that measure. On run r47's partition
it passed at 3.3 ns and failed with the bound raised past the measured figure::

    FLOW_RESOLUTION_SLACK_NS=4.5 make clear-arc
    FAIL u_fifo0_slow_resolution worst slack 4.117 ns to u_capture.list[125]$_DFFE_PN0P_/D, at least 4.5 ns
    rst_rx_n through the FIFO clears to core_active, bound 4.0 ns; core_active's slack: 10 passed, 2 failed

The flat clock check failed on the planned offsets of run r48 (a routed offset 0.171 ns from its
plan), and ``make flat-timing-kit-liberty`` failed on the reset path of run r50 (-0.062 ns), each
as recorded in ``r50-release-3.0.rst``.

Release 3.1
-----------

``make power-gates`` failed on a copy of the partition's sign-off run of r53 whose activity held
the enable of ``u_channel_a.u_stage3_gate`` high in every cycle, the review's case P3::

    make power-gates PARTITION_SIGNOFF=/tmp/badpower
    FAIL gate u_channel_a.u_stage3_gate.u_gate open 100.0%, limit 10%
    power gates: 1 failed

The unit proof of the detector lane failed with the window gate's enable changed from ``shift`` to
``bin_valid`` in a copy of the lane::

    sh tools/equiv_units.sh /tmp/badlane/work detector_lane_v1_1 tb/unit/reference/detector_lane_v1_1.sv \
        detector_lane /tmp/badlane/detector_lane.sv rtl/remote_pair/power_code.sv "threshold centre_side" 4 8
    equivalence of detector_lane with detector_lane_v1_1: FAIL (exit 1, log /tmp/badlane/work/proof.log)

With the judge stages gated as well (run r51), the same proof left 244 of 2,249 points unproven and
failed. ``make flat-clock`` failed on the average macro's read clock of run r56 (0.174 ns from its
plan) and ``make flat-timing-kit-liberty`` on runs r56 and r58, as recorded in
``r59-release-3.1.rst``.

Release 3.2
-----------

The bench copied from the locked limits failed on the RTL of release 3.1 (3ba7c72) in 5 of its 18
items at the top, in the runs that carry the new tests and the tready check (run r60's first step)::

    signoff run signoff/tromso_uih.toml --only design,bench --out build/sig/base-bench
    fail run/test=rearm,arm_window: ... STATUS after an ARM in the open window (0x000c): expected 0xa03 got 0x20f
    fail run/test=reset_ingress,rx_reset_alone,seed=7: ... tready of remote 0 during rst_core_n: expected 0x0 got 0x1
    fail run/test=dither,rx_cut_capture: ... rx_cut_capture round 2 (cut at beat 130) RESULT pair 0 entry 0: ...

The FIFO unit bench, with tready checked at every ``clk_rx`` edge of a core reset, failed with the
release 3.1 FIFO in the design's place, also with the comparison against release 1.1 switched off,
where the earlier 3-edge allowance had passed it::

    make unit-benches INGRESS_FIFO_SOURCE=<the FIFO of 3ba7c72>
    ERROR: tb/unit/tb_ingress_fifo.sv:138: lane 0 design: tready is 1 at rx edge 1 of a core reset, beat 047088363a6 taken

The unit proof of the detector lane failed against the release 1.1 reference before the reference
took the cut rule (``make equiv-units``: equivalence of detector_lane with detector_lane_v1_1:
FAIL). The new tready arc of ``make clear-arc`` failed at the slow corner with its bound lowered
below the measured delay, on run r60's partition::

    FLOW_TREADY_LIMIT_NS=2.0 (clear_arc.tcl on build/remote_pair, stage fill)
    FAIL u_fifo0_slow_tready_path arrival 2.365 ns, required 2.000 ns, slack -0.365 ns
    FAIL u_fifo1_slow_tready_path arrival 2.417 ns, required 2.000 ns, slack -0.417 ns

``make flat-timing-kit-liberty`` failed on run r60 (-0.015 ns on the detector's judge sum), as
recorded in ``r62-release-3.2.rst``.

Release 3.3
-----------

The locked bench's new test ``rx_cut_whole`` failed on the detector lane of release 3.2 (f6136be)
in four states, in the run that carries it at both levels, and passes on release 3.3::

    four-state RTL run, as make bench-four-state, of +test=rx_cut_whole,dither,rx_cut_capture
    4013 comparisons, 5 mismatches
    5 mismatches in test rx_cut_whole,dither,rx_cut_capture
    BENCH FAIL

The unit proof of the detector lane, with the reference's marked lines taking the new rule, failed
with the detector lane of release 3.2 in the design's place, and proves every point with the
release 3.3 lane::

    make equiv-units, with the lane of f6136be for rtl/remote_pair/detector_lane.sv
    detector_lane against detector_lane_v1_1: 2251 points paired, proven and unproven: 2243 8, depth 4
    equivalence of detector_lane with detector_lane_v1_1: FAIL

The same proof fails with mutant 18 of the partition's draw (entry 1 of the window dropped at
every cut) written into the lane, which survived the locked bench of r64 (``r64-release-3.3.rst``)::

    detector_lane against detector_lane_v1_1: 2259 points paired, proven and unproven: 2258 1, depth 4
    equivalence of detector_lane with detector_lane_v1_1: FAIL

The locked bench of 3e49fe6 adds a second part to ``rx_cut_whole``, which cuts a one-beat spectrum
sent in the core cycle after a whole spectrum's last bin. Run alone in four states, as ``make
bench-four-state`` runs it, with mutant 18 written into the lane, it fails in all four rounds at
both periods, and passes on the lane of release 3.3 (``r65-release-3.3.rst``)::

    +test=rx_cut_whole +period_ns=7.1429, mutant 18
    MISMATCH rx_cut_whole STATUS after rst_rx_n cut remote 0's one-beat spectrum that followed its bins 254 and 255 at once, after 8 one-bin spectra: no request from bin 255: expected 0x1 got 0x0
    124 comparisons, 4 mismatches
    +test=rx_cut_whole +period_ns=8.5106, mutant 18
    130 comparisons, 4 mismatches
    +test=rx_cut_whole, release 3.3 lane, 7.1429 and 8.5106 ns
    124 comparisons, 0 mismatches; 130 comparisons, 0 mismatches
