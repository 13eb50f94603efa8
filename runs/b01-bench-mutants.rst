b01: bench, mutants and coverage
================================

The sign-off command's bench, mutants and coverage groups on the RTL of b44d71b, with the bench of
2e7b3c3. Twelve runs in Verilator take 16 to 20 s together, and 29 to 44 s with the build.

Bench
-----

All twelve runs pass. The bench first failed ``test=saturation`` and ``test=events`` on the
16-entry FIFO: ``tready`` fell at beats 235 to 248 of the worst burst, and the overflow event never
came because flow control kept the FIFO from ever being seen full. The FIFO went to 32 entries and
the event became a stall-episode event (r04). The dither run then showed that a plain spectrum count
as dither made an input alternating between 104 and 296 swing in a sawtooth around 218, and the
bit-reversed count stopped it at 232; the Weyl sequence settles it at 199.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - measured
   * - ``bench_correlation_cycles``
     - 4,400 at most
     - 3,821
   * - ``bench_ingress_stall_cycles``
     - 0
     - 0
   * - ``bench_core_bins_per_kcycle``
     - 999 at least
     - 1,000

Mutants
-------

The first draw caught 21 of 30 over all modules and 16 of 20 in control logic. The bench was
sharpened where mutants survived (a tone beside a strong one at every CFAR window offset, common
bins placed after five tones of each remote's own, single-lane stalls against a partner at 19 of
20 cycles, a tone just under full scale for bit 30 of the average, CONTROL read back, a scheduler
case where engine 1's partition use must hold a pair back, and an rx reset that must leave armed
and done lanes as they are). The last run caught 27 of 30 and 18 of 20, against bars of 26 and 14.

Survivors, each read:

- ``snapshot_channel.sv:33``, the SRAM enable during list reads (two draws): the read data of
  that cycle is discarded, so only the RAM pins change.
- ``config_master.sv:89``, the master returning to idle while the acknowledge is still high: the
  next request comes an APB access later, by which time the partition has dropped its
  acknowledge, so no port can show it at the specified clocks.
- ``reset_synchronizer.sv:24``, the reset bypass select inverted in one partition: the core reset
  then releases about two cycles early, which a zero-delay simulation cannot show.
- ``apb_slave.sv:67``, the payload registers loaded every cycle: APB holds PADDR, PWRITE and
  PWDATA steady while the payload matters.

Coverage
--------

One coverage run at 961ee43 (no exclusions): lines 99.6% (1,230 of 1,235), branches 98.7% (450 of
456). Not reached: an rx reset during a capture's waiting or capturing state (the capture abort),
a job with only some partitions armed, an APB access arriving while the core side is not alive,
the configuration slot held at its forced limit, and the job cycle counter at its ceiling. The
first two are functions still without a test.

Bench of 6dab9af
----------------

The bench gained the capture cut by ``rst_rx_n`` in the waiting and the capturing state (the
armed partitions freeze with count 0 and the job runs on empty lists), jobs with one to three
partitions armed (ARM 0xb, 0x1, 0x3 and 0x6, whose left-out partitions count as empty), reads of
bin 255 taken as the lane's last beat goes in, resets in every APB cycle of an access, the three
resets together at their minimum lengths in four orders, and monitors that hold PREADY, PSLVERR
and ``irq`` at 0 in their resets. MASK, PEAK, CONTROL and status reads are compared in all 32
bits. Still twelve runs, 14.4 s under the sign-off command.

.. list-table::
   :header-rows: 1

   * - run
     - all modules
     - control logic
     - time
   * - partition mutants (bars 26 and 14)
     - 26 of 30
     - 18 of 20
     - 3 min 45 s
   * - top mutants (bars 26 and 14)
     - 27 of 30
     - 18 of 20
     - 6 min 38 s

The two new catches at the partition are the slot conflict of ``bin_arbiter.sv:73`` (a read
against the lane's last beat) and the window entry whose valid bit loses its reset (a second
``rst_core_n`` in the first spectrum). The partition's survivors, each read:

- ``welch_update.sv:114``, bit 29 of the default case, used only for mask writes: it shows on
  ``config_read_data`` after a write, which the interface leaves undefined, and the top returns 0
  for every write.
- ``reset_synchronizer.sv:24``, the rx bypass select stuck at 0: it matters only in scan mode,
  where ``tready`` rises after the FIFO's handshake through the core side, later than the two
  cycles that the mutant adds. A scan-mode run with and without it gave the same outputs.
- ``sram_1p_512x16.sv:16``, the mask macro read during writes: the written word only rides with
  the write's own empty slot, and every reader samples the mask a cycle after its own read.
- ``snapshot_capture.sv:75``, the slot compare with bit 1 of the constant inverted: bin 0 may then
  also land in slot 6 of a list of 5 or 6, beyond the count, where the words are undefined.
- ``detector_lane.sv:61`` and ``:72``, the flush count (control draw): both give at least the 8
  flush steps that the window needs, and the extra steps only add invalid entries between spectra.

Coverage on the top at 6dab9af, no exclusions: lines 100% (1,235 of 1,235), branches 99.78% (455 of
456). The one branch left is the job cycle counter at its ceiling of 65,535 (``correlator.sv:113``),
which no job of at most 4,400 cycles reaches.

Bench of 2a4ea88 on the RTL of ca87c23
--------------------------------------

The RTL of ca87c23 declares the detector lane's single-bit window arrays as packed vectors, so we
drew the mutants again at both levels, first with the bench of 6dab9af and then with the bench of
2a4ea88. The draw names the same places as the last section, with the flush counter now at
``detector_lane.sv:62`` and ``:73``. The top's reset synchronizer survivor is the top's own core
synchronizer (``u_reset_sync_core``), not a partition's.

The top's control draw held one survivor that a test can see, ``apb_slave.sv:67``, where
``request_address`` is loaded at every ``clk_apb`` edge. The core side can still take a request for
about two core cycles after ``rst_apb_n`` has cut it, and the mutant then hands it whatever address
is on the bus. The bench's master had kept PADDR steady through its resets, so the reloaded address
was the old one. It now leaves the address of partition 3's CONTROL and other data on the bus
during every ``rst_apb_n``, and ``test=reset_apb`` checks that register after its APB reset sweeps.
Twelve CONTROL writes cut 9 to 18 ns into their access phase were added, so that some reset falls
just before the ``clk_apb`` edge that reloads the payload while the request is still in the core
side's synchronizer. In the design 9 of the 12 are taken and complete whole. With the mutant::

    MISMATCH CONTROL of partition 3 after the cut writes (0xf800): expected 0x204 got 0xfff
    MISMATCH CONTROL of partition 3 after trial 0 (0xf800): expected 0x204 got 0xfff

The twelve writes catch it on their own too, from the second trial on, as a run with the bus left
alone in the other sweeps showed.

.. list-table::
   :header-rows: 1

   * - run
     - bench
     - all modules
     - control logic
     - time
   * - partition mutants (bars 26 and 14)
     - 6dab9af
     - 26 of 30
     - 18 of 20
     - 5 min 21 s
   * - partition mutants
     - 2a4ea88
     - 26 of 30
     - 18 of 20
     - 5 min 49 s
   * - top mutants (bars 26 and 14)
     - 6dab9af
     - 27 of 30
     - 18 of 20
     - 10 min 14 s
   * - top mutants
     - 2a4ea88
     - 27 of 30
     - 19 of 20
     - 9 min 41 s

The bench still has twelve runs, which take 9.5 s together under the sign-off command (9.7 s
before, ``test=reset_apb`` 0.41 s instead of 0.33 s). Bench and coverage pass at both levels
(64 s and 70 s with the build). Coverage is 100% of lines and of branches at the partition, and at
the top 100% of lines and 99.78% of branches, the job cycle counter's ceiling still left out.

The partition's survivors, each read:

- ``welch_update.sv:114``, bit 29 of the default arm of the configuration result, which only a
  mask write takes. ``config_read_data`` then holds 0x2000_0000 after a mask write instead of 0.
  The interface leaves it undefined after a write, and the top returns PRDATA = 0 for every write.
- ``reset_synchronizer.sv:24``, the rx bypass select stuck at 0. It acts only in scan mode, where
  the rx side of both FIFOs then leaves reset two ``scan_clk`` edges after the pin instead of with
  it. ``tready`` also waits for the core side's running level, which takes five edges to come back
  in either case. A scan-mode run with ``rst_rx_n`` alone, ``rst_core_n`` alone and both released
  together showed every ``tready`` rising at the sixth edge after the release, with and without the
  mutant. The core side's ready comes at the sixth edge instead of the fourth, still three edges
  before the first beat can reach it. Its only other user is the capture abort, which then also
  takes a ``capture_start`` in those two cycles, and the documents do not say how long after a
  release an ingress reset still aborts a capture.
- ``sram_1p_512x16.sv:16``, the mask macro's read enable kept high during writes. The macro output
  changes in the cycle after a mask write. Every bin and every configuration read samples the
  output one edge after its own read, and the write's slot carries no bin, so no reader sees it.
- ``snapshot_capture.sv:75``, lane 1's slot compare with slot 6 compared as 4. Slot 6 then counts
  as listed in a list of 5 or 6, where its entry is 0, so a bin 0 that is not listed is also
  written to slot 6 in capture spectra 1 to 15. That word lies at or above the count, which the
  interface leaves undefined, and the top reads only slots below the count.
- ``detector_lane.sv:62`` and ``:73``, bit 1 of lane 1's flush count inverted at the flop, or
  forced to 1 where the count holds (control draw). The first gives 10 idle steps after a TLAST
  instead of 8, and the second keeps stepping until the next spectrum's first bin. The first 8
  shifts after the TLAST bin are unchanged, and they carry bins 248 to 255 through the centre. The
  extra steps add entries with valid = 0 after the spectrum has been judged, the next spectrum
  carries a new tag, and idle steps take no pipeline slot, so no flag, marker or capture changes.

The top's survivors, each read:

- ``snapshot_channel.sv:33``, partition 0's channel A with its SRAM enable kept during list reads.
  Port A of the snapshot is then read and the word discarded. The top reads lists over channel A
  only at job start and only from armed partitions, which are then frozen, so the write queue is
  empty and no snapshot write waits for the port.
- ``snapshot_channel.sv:33``, the same in partition 2's channel B (control draw). Port B is read
  during list reads and the word discarded, which changes only the macro's pins.
- ``config_master.sv:89``, the release state left while the acknowledge is still high. The master
  then shows idle about three cycles early. A new partition request needs the bridge to take an
  access, start it and start the configuration access, at least three core cycles, and by then the
  partition has dropped its acknowledge (two cycles after the request fell) and the master's
  sample shows it low. Every access runs as before, and after an APB reset, when the next access
  can be taken at once, it may end a few core cycles sooner. The number of APB wait states is not
  defined.
- ``reset_synchronizer.sv:24``, the top's core reset synchronizer with its bypass select
  inverted. In operation the top's ``clk_core`` logic then leaves reset at the first edge after
  the pin instead of the third, and in scan mode two ``scan_clk`` edges after the pin instead of
  with it. The partitions release through their own synchronizers, so ``tready`` and every
  partition port are unchanged. Only the first APB access that completes normally moves, by two
  core or scan cycles. The interface lets every access that starts within 5 APB cycles of the
  release end with PSLVERR or complete, and requires completion only from the sixth cycle on. In
  scan mode, where ``clk_apb`` is ``scan_clk``, the mutant completes from accesses that start in
  the fifth cycle, and no port is given an earliest time after a release.

Still unchecked: the bench in the four-state simulator. Two runs fail there on the bench's own
check for known read data, at the bench of 6dab9af as well: ``test=reset_apb`` reads a mask word
that it never writes (0x8518), and ``test=reset_all`` reads result entry 500, which no job writes.
Only Verilator runs the bench in the project, where both pass.

Release 1.1 bench on the ECO top
--------------------------------

Release 1.1 adds EVENT_SOURCE at 0x0024. The bench change is ``eco/bench.patch``, and the
sign-off command's design, bench, coverage and mutants checks ran on ``signoff/tromso_uih_eco.toml``
with both patches of 761233a applied by ``make eco-sources``. The tests were written from the
Tromso-UIH interface (Top registers, Ports in reset, Where requests meet) without reading the RTL
patch.

The sign-off command allows twelve runs and no reference inside the design, and the bench already
had twelve runs. The three new tests therefore follow an existing test in the same run, each from
a power-on of its own (``+test=events,event_source``), and they time everything from the ports.

.. list-table::
   :header-rows: 1

   * - test
     - run
     - checks
   * - ``event_source``
     - ``test=events,event_source``
     - An overflow and a protocol error of each partition, one at a time, must read back as exactly
       the bits set so far. Clears of IRQ_STATUS leave EVENT_SOURCE as it is, and writes of 0, of
       unlisted bits and of some of the bits are checked. EVENT_SOURCE raises no irq, and cleared
       bits are set again by their own events.
   * - ``event_same_cycle``
     - ``test=saturation,event_same_cycle``
     - Clears of EVENT_SOURCE meet a steady source's events, for both kinds in every partition,
       and clears of IRQ_STATUS meet an overflow and a protocol error.
   * - ``event_resets``
     - ``test=reset_apb,event_resets``
     - Eight ``rst_apb_n`` pulses in mid-traffic, on an idle bus or cutting a read or a clearing
       write, and four ``rst_core_n`` pulses are each followed at once by a read of EVENT_SOURCE.
       The APB reset keeps the register, a cut write is done whole or not at all, and the core
       reset clears it.

The ``events`` test now expects 0x0024 to be mapped and takes 0x0028 as its first unmapped
address, and it reads EVENT_SOURCE after its protocol errors and its overflow. ``reset_all``
reads it after the resets from a random start.

A steady source gives one event every 160 ``clk_rx`` cycles. It is a protocol error at the end of
spectra of 160 bins, or an overflow from a saturated lane that pauses for 5 cycles after each
stall. ``irq`` follows IRQ_STATUS by one flop, so an enabled event shows on it two cycles after
the cycle that sets the bits, and a write that moves ``irq`` shows the cycle in which it was
taken. From 24 IRQ_ENABLE writes the bench learns that a top register write is taken 6 or 7 core
cycles after the cycle in which PSEL rises, split by the phase of PSEL in that cycle. Every later
IRQ_STATUS clear is checked against this (170 writes in the Verilator run, none off). Each clear
of EVENT_SOURCE is then issued at the falling ``clk_apb`` edge that puts it in the cycle of the
next event or one cycle after it. The bench takes EVENT_SOURCE to accept its writes in the same
cycle as the other top registers, which no port shows. In the Verilator run::

    overflow of remote 7 against a clear of EVENT_SOURCE: event in the write's cycle 2 times, one cycle before 5, one after 0, of 12 (0 unsure)
    protocol error of remote 2 against a clear of IRQ_STATUS: irq kept high 4 times, fell and rose 4 times, fell for good 4 times, of 12
    40 writes met their event in the same cycle, 170 writes timed from irq

Every sweep must meet the event in the write's cycle at least once, and each EVENT_SOURCE sweep
must also have the event one cycle before the write, or the run fails.

The new checks were seen failing on bad inputs. A copy of the release 1.0 register file was given
an EVENT_SOURCE written from the interface document, and the new tests ran in the
four-state simulator on it and on faulty copies. The correct copy passes every test, and each
faulty copy fails:

.. list-table::
   :header-rows: 1

   * - fault
     - fails
   * - the clear wins over an event in its cycle
     - ``event_same_cycle`` (event in the write's cycle, expected 1 got 0)
   * - the bits set one cycle early, from the partition ports
     - ``event_same_cycle``
   * - the bits set one cycle late
     - ``event_same_cycle`` (event one cycle before the write, expected 0 got 1)
   * - a clear of IRQ_STATUS also clears EVENT_SOURCE
     - all four tests
   * - the protocol error bits of partitions 2 and 3 swapped
     - all four tests
   * - EVENT_SOURCE not reset by ``rst_core_n``
     - ``event_resets``
   * - IRQ_STATUS with the clear winning over an event
     - ``event_same_cycle`` (irq never kept high)

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r28)
     - release 1.1 bench
   * - bench runs, time under the sign-off command
     - 12, 10.6 s
     - 12, 16.4 s
   * - coverage, lines
     - 100% (1,235 of 1,235)
     - 100% (1,242 of 1,242)
   * - coverage, branches
     - 99.78% (455 of 456)
     - 99.78% (460 of 461)
   * - mutants, all modules (bar 26)
     - 27 of 30
     - 27 of 30
   * - mutants, control logic (bar 14)
     - 19 of 20
     - 19 of 20

The three extended runs take 0.70 s, 2.16 s and 0.64 s alone. The branch left is still the job
cycle counter's ceiling (``correlator.sv:113``). The survivors are the four of the last section,
with their reasons there: ``snapshot_channel.sv:33`` in partition 0's channel A and in partition
2's channel B, ``config_master.sv:89`` and the top's ``reset_synchronizer.sv:24``. No mutant of
this draw fell on the EVENT_SOURCE logic.

A second draw (``--seed 1``, mutants alone) caught 26 of 30 and 16 of 20, and none of its mutants
fell on EVENT_SOURCE either. Its eight survivors lie in logic that release 1.1 leaves as it was
(``pair_merge.sv``, ``bridge_core.sv``, ``power_code.sv``, ``detector_lane.sv``,
``bin_arbiter.sv`` and ``snapshot_capture.sv``), and they were not read. The RTL patch is
therefore checked by the tests above and by the project's faulty copies, not by a drawn mutant.

Still unchecked: the bench in the four-state simulator, where ``test=reset_apb,event_resets``
still fails on the known read of mask word 0x8518 and ``test=reset_all`` on result entry 500. The
``event_resets`` part of that run has no mismatch, and the other two extended runs pass there. On
the bench of 5b3385a the two runs give 1 mismatch in 755 comparisons and 4 in 2,082; both stand in
``tb/pending`` (``signoff/pending`` from release 2.0 on).

Interrupt handler order (test ``event_handler``)
------------------------------------------------

Design review E3 had no run of the handler order that the interface document gives. The test
``event_handler`` follows ``event_source`` in the run ``test=events,event_source,event_handler``.
It plays the documented handler on every rise of ``irq``, with IRQ_ENABLE at 0xC: clear
IRQ_STATUS[2] and [3], read EVENT_SOURCE, write the value read back, and repeat until ``irq``
stays low. A steady protocol error raises ``irq``, and a second steady source with the same
period fires about 84 core cycles later. Each trial aims the IRQ_STATUS clear at an offset of -4
to 60 core cycles from the second source's next event, and adds trials aimed exactly at the clear,
the read and the write-back until each has been met. Four pairs of sources are used: an overflow
of partition 0 and one of partition 1 after a protocol error, a protocol error of partition 2 after
one of partition 0, and two protocol errors of partition 1, which share a bit.

Every event must be read by a handler pass that writes back after it, no pass may read a bit
without an event, and each trial must end with ``irq`` low and EVENT_SOURCE at 0. In the sign-off
bench run the 270 trials put the second event at 67 offsets from the clear (-6 to +66 core
cycles):

.. list-table::
   :header-rows: 1

   * - where the second event fell
     - trials
   * - before the IRQ_STATUS clear
     - 12
   * - in the clear's cycle
     - 5
   * - between the clear and the EVENT_SOURCE read
     - 101
   * - in the read's cycle
     - 7
   * - between the read and the write-back
     - 102
   * - in the write-back's cycle
     - 5
   * - after the write-back
     - 38

The check was seen failing on a bad input. A scratch copy of the bench that plays the other order (read
EVENT_SOURCE, write it back, then clear IRQ_STATUS) ended with 338 errors. In the three cases with
two bits, 50, 51 and 55 of 65 trials lost the second event, every one of them between the read and
the IRQ_STATUS clear, for example::

    overflow of remote 0 after the protocol error of remote 5, offset 10 (probe event 12 cycles after the EVENT_SOURCE read (predicted), between the read and the EVENT_SOURCE write-back): lost event, EVENT_SOURCE[0] reached no handler pass

With the bench change the bench group passes 18 of 18 (11.2 s, the extended run 1.9 s), mutants
catch 27 of 30 and 19 of 20 with the same survivors, and the run passes in the four-state
simulator too (3,108 comparisons, no mismatch).

Weaknesses of the test:

- A second event of the bit that the pass has just read, between the read and the write-back, is
  cleared by the write-back and reads 0 in the next pass (27 of 65 trials of the shared-bit case).
  The interface document allows it, since the source was reported by the pass in progress, so the
  test counts it as reported. EVENT_SOURCE tells which sources fired, not how often.
- The handler spaces its accesses by 60 ns, because an access that follows another at once waits
  for the bridge to end the last one, which no port shows. Back-to-back handler accesses are not
  timed.
- The test takes a read to be taken in the same core cycle as a write, as ``event_same_cycle``
  takes EVENT_SOURCE writes to be. Every two-bit trial agreed with it.
- The overflows of partitions 2 and 3 are not used, and the test holds only at the nominal
  ``clk_core`` period, as ``event_same_cycle`` does.
