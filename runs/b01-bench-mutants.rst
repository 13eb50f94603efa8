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
