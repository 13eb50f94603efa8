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
