b03: decisions at the CFAR threshold, and reads of defined data only
====================================================================

The main bench of release 2.0 changed in three commits, and nothing else did: cde4970 (reads of
memory words), 297c6f6 (the threshold phase) and a0c9b28 (the phase's plan of edge cuts). Against
the locked copy, the release 1.1 bench, ``tb/tb_tromso_uih.sv`` has 245 lines added and 10 removed;
``tb/tb_tromso_support.sv``, ``tb/tb_reset_states.sv``, ``tb/files.f``, the model and the design
files are unchanged. The bench still has twelve runs at each level. Run r36 took the figures below
(``r36-bench-signoff.txt``).

Decisions at the threshold
--------------------------

The release 1.1 bench judged bins at the threshold only with scale 0x20, whose low nibble is 0, and
its other scales (0x28, 0xff) never brought a decision close to the level. Two mutants of the
reworked detector arithmetic of lane 1 therefore passed it: a neighbour left out of the sum adding
256 in place of 0, and bit 19 of the sum stuck at 1 in its product with ``scale[3:0]``.

``test=events`` now ends with six jobs, after the ``cfar edges`` case, in both runs that hold it
(``+test=events`` at the partition and ``+test=events,event_source,event_handler`` at the top):

- Every remote carries 15 probes a job: one in the low cut window (bins 0 to 7, 8 to 15
  neighbours), 13 between bins 25 and 229 (16 neighbours) and one in the high cut window (bins 248
  to 255).
- Each probe's average is one LSB above, exactly at, or one LSB below the level scale x S / (16 n).
  With alpha 0 the average is the power, so the bench searches a centre (I, Q) for which 16 n (a -
  delta) is a multiple of the scale, and fills the neighbours with powers that sum to exactly that
  S. Before each job it recomputes n and S from its own data and checks that a x n x 16 - scale x S
  equals 16 n x delta (120 margins a job).
- The 24 pairs of edge bin and level of each edge are spread over the four partitions and six jobs,
  so each lane meets every cut of the window, on both sides, at each of the three levels.
- Partition p runs scale 0x13, 0x28, 0x2f, 0x20 and 0xff in turn, and one of four stream patterns
  (at the rate, saturated, one spectrum then a pause of 40 cycles, 19 of 20 cycles). Saturated
  partitions put the next spectrum's bins beside the cut windows, and paused ones put flush steps
  there.
- Neighbour means are drawn from 40 to 400, 30,000 to 60,000, 0.5 to 5 million, or near the
  largest that keeps the centre in range (up to 1e9), so S spans about 9 to 34 bits and a x n x 16
  reaches 39 bits.
- Every mask word is written first, to 0xffff, and each probe's mask to code(a) - 1, so the CFAR rule
  alone decides the probes and no other bin is flagged.
- ``run_job`` and ``check_job`` then compare the counts, the 28 pair counts and the results with the
  model, as the other job tests do. A lane expects at most 6 flags a job, and a single wrong
  decision changes its count.

The phase adds about 1.7 ms of simulated time to the run. All twelve runs together took 16.5 s at
the partition and 19.5 s at the top in the sign-off command's bench group (``rtl_simulation_s``;
18.2 s and 20.3 s with the release 1.1 bench in r34; the figure moves by a few seconds with the
machine's load, and the limit is 40 s).

The phase was seen to fail in scratch copies of the partition's RTL:

.. list-table::
   :header-rows: 1

   * - scratch design
     - ``test=events``
   * - the detector compares with ``>=`` in place of ``>``
     - BENCH FAIL, every threshold job (``cfar threshold 0 COUNTS remote 1: expected 5 got 10``),
       and the older ``cfar edges`` case too; the other 11 runs pass
   * - the neighbour sum 1 too high wherever a probe has fewer than 16 neighbours
     - BENCH FAIL, 9 mismatches in jobs 1, 2 and 4 where the scale is 0xff (``cfar threshold 4
       COUNTS remote 0: expected 5 got 4``); ``cfar edges`` passes
   * - mutant 25, the uncounted neighbour adding 256 (its own command file)
     - BENCH FAIL, ``cfar threshold 4 COUNTS remote 1: expected 5 got 4``, 6 mismatches
   * - mutant 26, bit 19 of S stuck at 1 in ``S x scale[3:0]`` (its own command file)
     - BENCH FAIL, ``cfar threshold 0 COUNTS remote 1: expected 5 got 3``, 86 mismatches

With five jobs and edge bins that followed the remote and the job (commit 297c6f6), a lane met an
edge bin one LSB above its level only at some cuts, and mutant 25, which acts on one entry of the
window, still passed: the partition caught 25 of 30. The plan of edge cuts in a0c9b28 closed that.

Reads of memory words
---------------------

The interface leaves the data of a mask, average, peak, snapshot or result word undefined until a
write reaches it. Three tests read such words, which the four-state simulator shows as unknown and
the two-state runs of the sign-off command fill with some value:

- ``test=reset_apb`` read the old value of mask word 0x8518 (partition 0, lane 1, bin 70) before
  sweeping ``rst_apb_n`` over a write to it. The run now writes that word first.
- ``test=reset_all`` kept result entry 500 across ``rst_core_n``, and no job writes entries past 447.
  It now keeps entry 435 (pair 27, slot 3), which the run's earlier jobs wrote and the cut job does
  not reach before its reset.
- ``test=events`` checked that writes leave four memory words unchanged (result entry 0, the upper
  word of entry 511, an average and a peak) right after power-on. These accesses and their PSLVERR
  checks stay, without comparing the data. The data is compared where it is defined: an average and
  a peak word after traffic, against the model, and result entry 0 after the job that writes it.
  The upper word of entry 511, which no job writes, keeps only its accesses.

The new target ``make bench-four-state`` runs all 24 runs of both levels on the RTL in the four-state
simulator, four side by side, in 16 s. On the bench before cde4970 it fails four runs (``reset_apb``
and ``reset_all`` at both levels, ``known PRDATA of read of 0x8518`` and of ``0x1fa0``); on a0c9b28
all 24 pass, 7,902 comparisons in the top's events run. CI and ``make signoff`` run it.

Mutants and coverage
--------------------

The function group on release 2.0's netlists (run r34's), all passing except the partition's lock:

.. list-table::
   :header-rows: 1

   * - figure
     - bar
     - release 1.1 bench (r34)
     - this bench (r36)
   * - partition mutants, main bench alone (``--release``)
     - 26 / 14
     - 24 / 19
     - 26 / 19
   * - top mutants
     - 26 / 14
     - 27 / 19
     - 27 / 19
   * - partition coverage, lines / branches
     - 90% / 90%
     - 100% / 100%
     - 100% / 100%
   * - top coverage, lines / branches
     - 90% / 90%
     - 100% / 99.78%
     - 100% / 99.78%
   * - gatesim, synthesized and final netlists
     - every run
     - pass
     - pass (24 items at each level)

The partition's survivors are release 1.1's, read in ``b01-bench-mutants.rst``, and none of them can
show at a port within the interface's traffic:

- 7, bit 29 of the configuration result after a mask write: ``config_read_data`` is undefined after
  a write, and the top returns PRDATA = 0 for every write.
- 11, the rx reset bypass select stuck at 0: it acts only in scan mode, where ``tready`` waits longer
  for the core side's running level than the two edges that the mutant adds.
- 15, the mask macro read during writes: the write's slot carries no bin, and every reader samples
  the mask one edge after its own read.
- 24, lane 1's slot compare with slot 6 compared as 4: the extra word lies at or above the count,
  where the snapshot is undefined and the top does not read.
- 94 (control), bit 1 of lane 1's flush count: 10 flush steps in place of 8 after a TLAST, which add
  invalid entries between spectra and change no decision.

The top's survivors are unchanged: the snapshot channel's SRAM enable during list reads (3 and 102,
whose read data is discarded), the configuration master returning to idle while the acknowledge is
still high (20, whose next request comes an APB access later, when the partition has dropped its
acknowledge), and the core reset bypass select of one partition inverted (25, which releases the
core reset about two cycles early, which a zero-delay simulation cannot show); two more are set
aside by the command.

Run r37 is ``make signoff`` from a clean checkout of commit cea05c9 with this bench. It passes 20
of 22 steps in 21.8 minutes, ``bench_four_state`` among them, and the layouts equal r34's. Both
sign-off runs pass 29 checks, the top's mutants again 27 of 30 and 19 of 20, and fail only the
lock and, at the top, the level check that reads the partition's verdict (``r37-signoff.txt``).

Weaknesses
----------

- An "above" probe turns only when S is off by at least 16 n / scale, so a sum 1 too high is seen
  only where the scale is 0xff. A sum too low is seen by the "at" probes at every scale.
- Probe windows never overlap, so no probe sits at bin 8 or 247 (16 neighbours, window touching the
  edge) and no two probes share a window.
- No centre is at full scale (I = Q = -32768, power 2^31); the largest is about 1.8e9.
- The mask side of the rule is tried only with mask = code(a) - 1, never with mask = code(a).
- Every spectrum of a job is the same, so a fault that hits one spectrum alone, or depends on the
  capture start, can pass.
- The release count still rests on one bench; the partition comparison testbench, which catches 28
  of 30, counts only outside a release.
