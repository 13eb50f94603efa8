r63 and r64: the whole spectrum before a cut one, and the release run of 3.3
=============================================================================

Release 3.2 (f6136be) dropped the last bins of a whole spectrum when ``rst_rx_n`` cut the next
spectrum in its first beats. The bench copied from the locked limits has a new test for it,
``rx_cut_whole``, which sends spectra back to back at the interface's average rate, flags only bin
255 of one spectrum and cuts the next one after 2 to 6 beats. On the RTL of 3.2 its run fails in
four states::

    +test=rx_cut_whole,dither,rx_cut_capture +period_ns=7.1429
    MISMATCH rx_cut_whole STATUS after rst_rx_n cut the spectrum at beat 2: no request from bin 255 of the whole spectrum before: expected 0x1 got 0x0
    4013 comparisons, 5 mismatches

Cause and fix
-------------

Idle flush steps stop once the next spectrum has begun, so when a spectrum follows a whole one at
once, the whole spectrum's last bins wait ahead of the detector's centre until the new bins push
them there. The cut rule of 3.2 marked every entry ahead of the centre invalid at the first bin
after a cut spectrum, and kept the entry moving into the centre from its judge, whatever spectrum
those entries belonged to. The rule now takes only the cut spectrum's own entries: the newest
entries up to and including the newest one with the first-of-spectrum bit, a prefix over the
window's first bits. No idle step enters while a spectrum is open, so the prefix is exactly the
cut spectrum. The spectrum tags were not used, since they compare modulo 4 and would alias when
four short spectra lie in the window.

The detector lane's unit reference takes the same rule in its marked lines. The unit proof pairs
and proves 2,259 points (2,251 in 3.2), and it fails with the lane of 3.2 in place (8 points
unproven).

Runs
----

- r63, ``make signoff`` at 39dc500 in the working build folder, without ``--record``: 24 of 26
  steps. Both sign-off runs failed only their record check, on the new layout's setup slack and
  wire length (partition 0.204 ns against 0.365 recorded, wire length +4.2%), and the top's
  levels check followed the partition's verdict.
- r64, the release run: ``make signoff`` from a clean checkout of 39dc500 beside the lock with an
  empty build folder, with ``--record``, in 32 minutes: 26 of 26 steps, SIGNOFF PASS at both
  levels. Then ``signoff run --release`` of each level. The final DEFs of both levels equal r63's
  byte for byte.

The partition's ``--release`` run ends SIGNOFF FAIL on its mutants, and the top's on its levels
check, which reads the partition's release verdict. Every other check passes at both levels::

    FAIL  mutants      1 of 2 items passed, 552 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
            note: survivor 18 (all): rtl/remote_pair/detector_lane.sv:114: g_detector[0].u_detector.open_entry[1] stuck at 1 in 'cut && i <= CENTRE && open_entry[i-1]', in the logic of g_detector[0].u_detector.window_valid
    SIGNOFF FAIL remote_pair (not signed off): 29 passed; failed: mutants

The draw put one of the 30 mutants over all modules on the new rule's line. Mutant 18 drops entry 1
at every cut, which matters only when the cut spectrum has a single bin in the window and entry 1 is
still a valid bin of the spectrum before, with no idle step between them. That needs two bins of one
lane in consecutive core cycles across a spectrum boundary, which a FIFO with a backlog gives, and a
cut right after the first of them. No run of the locked bench makes that. Runs of every test at
7.1429 and 8.5106 ns, at seeds 1 to 3 and for the seeded tests (``traffic``, ``repeat``,
``reset_ingress``, ``rx_reset_alone``) at seeds 1 to 40, and the reset and cut tests (``reset_all``,
``event_resets``, ``reset_apb``, ``rx_cut_capture``, ``rx_cut_whole``, ``dither``) at 20 simulator
seeds with random initial values, on the sign-off command's own mutant build, caught none of the
survivors 6, 15, 18 and 27 (survivor 11 needs scan mode). The detector unit proof catches mutant 18
(2,258 of 2,259 points proved). A port monitor bound into the SRAM macros, which flagged survivor 15
(the mask macro written through) in a four-state run, was refused by the sign-off command's design
check as a bench that reaches inside the design, and was not kept. At a release the sign-off command
counts the locked bench alone, so the mutant bar stays open for release 3.3. Outside a release the
partition comparison bench joins, and the partition catches 27 of 30.

Results (r64)
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - 3.2 (r62)
     - 3.3 (r64)
   * - ``rx_cut_whole`` on the RTL, four states
     - 5 mismatches
     - passes
   * - partition setup / hold, sign-off
     - +0.365 / +0.081 ns
     - +0.204 / +0.086 ns
   * - top setup / hold, sign-off
     - +0.157 / +0.069 ns
     - +0.217 / +0.054 ns
   * - flat ``func`` setup, platform / kit Liberty
     - +0.155 / +0.127 ns
     - +0.203 / +0.064 ns
   * - workload power, partition / top / top's own
     - 25.29 / 107.30 / 6.14 mW
     - 25.12 / 106.49 / 6.00 mW
   * - utilization, partition / top
     - 56.64% / 56.47%
     - 56.74% / 56.35%
   * - wire length, partition / top
     - 1.623 / 1.865 m
     - 1.690 / 1.934 m
   * - hold cells, partition / top
     - 2.94% / 1.33%
     - 2.97% / 1.01%
   * - flat ``clk_core`` insertion, slow
     - 3.059 ns
     - 2.721 ns
   * - skew, ``func`` ``clk_core`` / ``shift`` all flops
     - 0.227 / 0.389 ns
     - 0.279 / 0.463 ns
   * - largest offset from plan
     - 0.103 ns
     - 0.119 ns
   * - mutants at the release, partition / top (of 30, of 20)
     - 26, 17 / 26, 19
     - 25, 16 / 26, 18
   * - ``rst_core_n`` to ``tready``, partition pins, slow / fast
     - 2.260 / 0.943 ns
     - 2.237 / 0.943 ns

The new netlist moved the partition's placement: 14 more cells, 4.2% more wire and a setup slack
of +0.204 ns after the repair's 0.25 ns in hand. Flat timing with the kit's cell Liberty keeps
+0.064 ns, now on an engine's accumulator at the top. The top's pins stay on their edges but move
along them (``clk_apb`` 15.36 um west).

Not run or open
---------------

- ``signoff run --release`` fails at the partition (mutants, 25 of 30 against 26) and with it at
  the top (levels). Release 3.3 is therefore not signed off at the release bars. Release 3.2
  remains the last release that passes them.
- The stricter antenna deck ran on r63's GDS, whose final DEFs equal r64's (``make antenna-strict
  top-antenna-strict``: no item at either level).
- The top's bench runs took 42 s together in its release run, over the 40 s that the sign-off
  command advises for its gate and mutant runs (its own note). The partition's stayed under it.
