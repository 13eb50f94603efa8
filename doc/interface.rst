====================
Tromso-UIH interface
====================

Tromso-UIH has two levels. The chip top ``tromso_uih`` holds four ``remote_pair`` partitions
(``u_pair0`` to ``u_pair3``), and remote r of the chip is lane r % 2 of partition r / 2. The
Tromso-UIH specification gives the function behind the ports and registers below.

Every partition output to the top is driven by a flop, and every partition input is registered
before use. Multi-bit values are two's complement where marked signed and unsigned otherwise.

Release 3.0 runs ``clk_core`` at 140 MHz and keeps every port, register and latency of release 2.1
as counted in cycles. At 140 MHz the core takes bins faster than both remotes of a partition can
send them (2 x 61.44 M beats/s), so the ingress FIFOs never fill from the ports and
``event_overflow`` can come only at the slower core clocks that the part also runs at.

Partition ports
===============

.. list-table:: ``remote_pair`` ports
   :header-rows: 1
   :widths: 26 6 6 10 52

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 140 MHz (117.5 MHz up to release 2.1)
   * - ``clk_rx``
     - in
     - 1
     -
     - channelizer clock, 61.44 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - raw core reset, active low
   * - ``rst_rx_n``
     - in
     - 1
     - async
     - raw rx reset, active low
   * - ``rx0_tdata``, ``rx1_tdata``
     - in
     - 32
     - ``clk_rx``
     - {Q[15:0], I[15:0]}, signed
   * - ``rx0_tuser``, ``rx1_tuser``
     - in
     - 8
     - ``clk_rx``
     - bin index 0 to 255
   * - ``rx0_tlast``, ``rx1_tlast``
     - in
     - 1
     - ``clk_rx``
     - last bin of a spectrum
   * - ``rx0_tvalid``, ``rx1_tvalid``
     - in
     - 1
     - ``clk_rx``
     - AXI4-Stream valid
   * - ``rx0_tready``, ``rx1_tready``
     - out
     - 1
     - ``clk_rx``
     - AXI4-Stream ready, from a flop
   * - ``snapshot_a_read``, ``snapshot_b_read``
     - in
     - 1
     - ``clk_core``
     - read strobe of channel A or B
   * - ``snapshot_a_address``, ``snapshot_b_address``
     - in
     - 10
     - ``clk_core``
     - 0 to 511 snapshot word, 512 to 543 bin list entry
   * - ``snapshot_a_data``, ``snapshot_b_data``
     - out
     - 32
     - ``clk_core``
     - read data, 3 cycles after the strobe
   * - ``capture_arm``
     - in
     - 1
     - ``clk_core``
     - one-cycle pulse, arms both lanes
   * - ``capture_start``
     - in
     - 1
     - ``clk_core``
     - one-cycle pulse, opens the capture window
   * - ``capture_freeze``
     - in
     - 1
     - ``clk_core``
     - one-cycle pulse, ends capture now (forced job)
   * - ``capture_frozen``
     - out
     - 1
     - ``clk_core``
     - level, both lanes done and snapshot and lists stable
   * - ``capture_marker``
     - out
     - 1
     - ``clk_core``
     - one-cycle pulse, a lane's capture point passed bin 128
   * - ``capture_count0``, ``capture_count1``
     - out
     - 5
     - ``clk_core``
     - bins in the lane's list, 0 to 16
   * - ``config_request``
     - in
     - 1
     - ``clk_core``
     - four-phase request
   * - ``config_write``
     - in
     - 1
     - ``clk_core``
     - 1 for a write, 0 for a read
   * - ``config_address``
     - in
     - 11
     - ``clk_core``
     - word address in the partition register map
   * - ``config_write_data``
     - in
     - 32
     - ``clk_core``
     - write data
   * - ``config_read_data``
     - out
     - 32
     - ``clk_core``
     - read data, valid while the acknowledge is high
   * - ``config_acknowledge``
     - out
     - 1
     - ``clk_core``
     - four-phase acknowledge
   * - ``event_trigger``
     - out
     - 1
     - ``clk_core``
     - one-cycle pulse, first flagged bin of an armed lane that has not started
   * - ``event_overflow``
     - out
     - 1
     - ``clk_core``
     - one-cycle pulse, a remote was held back (``tvalid`` high, ``tready`` low), once per episode
   * - ``event_error``
     - out
     - 1
     - ``clk_core``
     - one-cycle pulse, a beat with TLAST and a bin index other than 255
   * - ``scan_en``
     - in
     - 1
     - static
     - scan enable, 1 in shift
   * - ``scan_mode``
     - in
     - 1
     - static
     - scan mode, 1 in shift, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 6
     - ``scan_clk``
     - chains 0 to 3 on ``clk_core`` flops, 4 and 5 on ``clk_rx`` flops
   * - ``scan_out``
     - out
     - 6
     - ``scan_clk``
     - chain outputs, tied to 0 in the RTL and connected when the flow stitches the chains

In ``shift`` the partition's ``clk_core`` and ``clk_rx`` ports carry ``scan_clk``. The partition
has no ``scan_clk`` port.

Top ports
=========

.. list-table:: ``tromso_uih`` ports
   :header-rows: 1
   :widths: 26 6 6 10 52

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 140 MHz (117.5 MHz up to release 2.1)
   * - ``clk_rx``
     - in
     - 1
     -
     - channelizer clock, 61.44 MHz
   * - ``clk_apb``
     - in
     - 1
     -
     - APB clock, 50 MHz
   * - ``scan_clk``
     - in
     - 1
     -
     - shift clock, 25 MHz
   * - ``rst_core_n``, ``rst_rx_n``, ``rst_apb_n``
     - in
     - 1
     - async
     - raw resets, active low
   * - ``rxN_tdata`` (N = 0 to 7)
     - in
     - 32
     - ``clk_rx``
     - remote N, {Q[15:0], I[15:0]}, signed
   * - ``rxN_tuser``
     - in
     - 8
     - ``clk_rx``
     - remote N, bin index
   * - ``rxN_tlast``
     - in
     - 1
     - ``clk_rx``
     - remote N, last bin of a spectrum
   * - ``rxN_tvalid``
     - in
     - 1
     - ``clk_rx``
     - remote N, valid
   * - ``rxN_tready``
     - out
     - 1
     - ``clk_rx``
     - remote N, ready
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``clk_apb``
     - APB3 controls
   * - ``apb_paddr``
     - in
     - 16
     - ``clk_apb``
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``clk_apb``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``clk_apb``
     - read data, from flops
   * - ``apb_pready``
     - out
     - 1
     - ``clk_apb``
     - ready, from a flop
   * - ``apb_pslverr``
     - out
     - 1
     - ``clk_apb``
     - error, from a flop
   * - ``irq``
     - out
     - 1
     - ``clk_core``
     - interrupt, level from a flop
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - static
     - scan controls, 1 in shift
   * - ``scan_in``
     - in
     - 31
     - ``scan_clk``
     - [6p+c] chain c of partition p (p = 0 to 3, c = 0 to 5), [29:24] the top's ``clk_core``
       chains, [30] the top's ``clk_apb`` chain
   * - ``scan_out``
     - out
     - 31
     - ``scan_clk``
     - same layout, the top's own bits tied to 0 in the RTL

Remote N connects to ``rx{N % 2}_t*`` of partition N / 2. Clock muxes at the top's roots replace
``clk_core``, ``clk_rx`` and ``clk_apb`` by ``scan_clk`` while ``scan_mode`` = 1, and the muxed
``clk_core`` and ``clk_rx`` feed the partitions. ``rst_core_n`` and ``rst_rx_n`` reach the
partitions raw, and the top synchronizes ``rst_core_n`` and ``rst_apb_n`` for its own logic. The
top has the parameter ``ENGINES`` (1 or 2, default 2).

Port timing
===========

Ingress streams
---------------

A beat is transferred at a ``clk_rx`` edge where tvalid and tready are both high. Bins of a
spectrum arrive in ascending order from 0 to 255, and TLAST marks bin 255. A beat with TLAST and
another bin index raises ``event_error`` and is otherwise treated as the end of a spectrum.

``tready`` is low while the FIFO behind it could overflow, while either side of that FIFO is in
reset, and until both sides are released. It rises at most 8 ``clk_rx`` cycles after the later of
the two releases. After a reset the partition drops beats up to and including the first beat with
TLAST, and the next spectrum restarts the lane's Welch state. The restart spectrum is the first
spectrum that starts after a TLAST once the bit is set, whatever its length. Bins that it does not
carry keep their old values.

Each remote delivers 51.2 M bins/s on average. A remote may send a whole spectrum at one beat per
``clk_rx`` cycle, both remotes of a partition at once, and then leaves at least 32 ``clk_rx`` cycles
without tvalid before its next spectrum. ``tready`` then stays high. Traffic beyond that (for
example two whole spectra back to back at one beat per cycle on both remotes) is still taken
without loss, but ``tready`` may fall and hold beats back, and ``event_overflow`` reports it.

Snapshot read channels
----------------------

Each channel takes one read per core cycle, and reads are pipelined. A read sampled with
``snapshot_x_read`` high at edge n, with address X, puts its word on ``snapshot_x_data`` from just
after edge n+3 until edge n+4, and the top samples it at edge n+4. The latency is exactly 3 cycles.
Outside that cycle the data output keeps its last value, and the reader must treat it as undefined.

.. list-table:: Read channel addresses
   :header-rows: 1

   * - address
     - data
   * - 0 to 511, {lane, spectrum[3:0], slot[3:0]}
     - raw word {Q[15:0], I[15:0]} of listed bin ``slot`` in capture spectrum ``spectrum``
   * - 512 + 16 x lane + slot (512 to 543)
     - {23'b0, valid, bin[7:0]}, with valid = 1 when slot < count
   * - 544 to 1023
     - 0

Channel A reads port A of the snapshot and is used only while the partition is frozen. Channel B
reads port B at any time. Bin list reads come from flops and show the lists as they are in that
cycle. Snapshot words of slots at or above the count are undefined.

Configuration bus
-----------------

The bus is a four-phase handshake in ``clk_core``, one access at a time:

1. The top raises ``config_request`` with ``config_write``, ``config_address`` and
   ``config_write_data`` stable, and holds all of them until it sees ``config_acknowledge`` high.
2. The partition performs the access, then raises ``config_acknowledge``, with
   ``config_read_data`` valid for a read. It holds both until it sees ``config_request`` low.
3. The top drops ``config_request``.
4. The partition drops ``config_acknowledge``. The top starts the next request only after it has
   seen the acknowledge low.

Register accesses need no slot in the pipeline. Mask, average and peak accesses wait for an idle
arbiter slot, at most 64 core cycles after the request is first pending, and then pass the
pipeline. ``config_read_data`` is undefined after a write.

Capture timing
--------------

``capture_marker`` is a one-cycle pulse from a flop, launched when a lane's capture point passes a
valid bin with index 128, in any capture state. Markers of both lanes in one cycle give one pulse.

With a capture request pending, the top takes the first marker from any armed partition and
launches ``capture_start`` to every armed partition at one and the same edge, at most 4 core cycles
after the edge that launched the marker. The allowed skew between remotes is 96 bins, so at every
moment the capture points of any two armed lanes are within 96 bins of each other, counted along
the streams across spectrum boundaries. Every armed lane then begins capture spectrum 0 at the
first spectrum start after the marker's spectrum.

``capture_arm``, ``capture_start`` and ``capture_freeze`` are one-cycle pulses. The top never
drives two of them to one partition in the same cycle. A partition that sees two takes the arm over
the freeze and the freeze over the start. ``capture_frozen`` drops within 4 core cycles after
``capture_arm``, and the top masks it from the ARM write until then. ``capture_count0`` and
``capture_count1`` are stable while the partition is frozen.

APB
---

The slave follows APB3 with wait states. An access completes with PREADY high for exactly one
cycle, and PRDATA and PSLVERR are valid in that cycle. No path runs from an APB input to an APB
output within one cycle. Each access crosses into ``clk_core`` and back, so the number of wait
states varies. Partition accesses that need a pipeline slot take up to 64 core cycles longer.

An access ends with PSLVERR = 1, PRDATA = 0 and no effect in two cases:

- its address is not mapped (see Top registers)
- the ``clk_core`` logic is in reset. An access whose access phase begins while ``rst_core_n`` is
  low ends with at most three wait states. An access in flight when ``rst_core_n`` falls ends in
  this way or completes normally with the value read before the reset.

Writes to read-only registers are ignored without an error. Write-only registers read 0.

Partition registers
===================

The partition decodes ``config_address`` as an 11-bit word address. {lane, bin} is nine bits with
the lane in bit 8. Bits of a register that are not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 14 12 8 16 50

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000 + {lane, bin}
     - MASK
     - rw
     - not reset (SRAM)
     - [15:0] mask code of the bin
   * - 0x200 + {lane, bin}
     - AVERAGE
     - ro
     - not reset (SRAM)
     - [31:0] average of the bin
   * - 0x400 + {lane, bin}
     - PEAK
     - ro
     - not reset (SRAM)
     - [15:0] peak code of the bin
   * - 0x600
     - CONTROL
     - rw
     - 0x0000_0204
     - [3:0] alpha (reset 4), [11:4] CFAR scale, unsigned u4.4 (reset 0x20 = 2.0)
   * - 0x601
     - RESTART
     - wo
     - reads 0
     - [0] set the restart bit of lane 0, [1] set the restart bit of lane 1
   * - 0x602
     - STATUS
     - ro
     - 0x0000_0000
     - [0] frozen, [1] some lane armed, waiting or capturing, [6:2] count of lane 0, [11:7] count
       of lane 1
   * - 0x603 to 0x7FF
     - none
     - none
     - none
     - read 0, writes ignored

Top registers
=============

The APB address is a byte address, and bits [1:0] are ignored. Bits of a register that are not
listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 18 12 8 14 48

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ID
     - ro
     - 0x5549_4801
     - [31:0] design identifier
   * - 0x0004
     - ARM
     - wo
     - reads 0
     - [3:0] arm partition p for each bit p written 1
   * - 0x0008
     - COMMAND
     - wo
     - reads 0
     - [0] start a capture, [1] force the job
   * - 0x000C
     - STATUS
     - ro
     - 0x0000_0000
     - [3:0] armed, [7:4] frozen, [8] capture request pending, [9] capture window open (start sent,
       not all frozen), [10] job running, [11] arm held
   * - 0x0010
     - IRQ_STATUS
     - rw1c
     - 0x0000_0000
     - [0] correlation done, [1] capture done, [2] ingress overflow (any partition), [3] protocol
       error (any partition)
   * - 0x0014
     - IRQ_ENABLE
     - rw
     - 0x0000_0000
     - [3:0] enables, same bits as IRQ_STATUS
   * - 0x0018
     - JOB_CYCLES
     - ro
     - 0x0000_0000
     - [31:0] core cycles of the last job, from job start to done
   * - 0x001C
     - COUNTS_LOW
     - ro
     - 0x0000_0000
     - [5r+4:5r] capture count of remote r, r = 0 to 3 (0 for the remotes of a partition that
       the last job did not arm), taken when the job starts and kept until the next job starts
   * - 0x0020
     - COUNTS_HIGH
     - ro
     - 0x0000_0000
     - [5(r-4)+4:5(r-4)] capture count of remote r, r = 4 to 7 (as COUNTS_LOW)
   * - 0x0024
     - EVENT_SOURCE
     - rw1c
     - 0x0000_0000
     - [p] ingress overflow in partition p, [4+p] protocol error in partition p, p = 0 to 3
       (from release 1.1)
   * - 0x0080 + 4p
     - PAIR_COUNT
     - ro
     - 0x0000_0000
     - [4:0] common bins of pair p, p = 0 to 27
   * - 0x1000 + 8e
     - RESULT
     - ro
     - not reset (SRAM)
     - entry e = 0 to 511, [31:0] real part at +0, [31:0] imaginary part at +4, signed
   * - 0x8000 + 0x2000q + 4w
     - PARTITION
     - as the partition
     - as the partition
     - word w (0 to 2047) of partition q (0 to 3), see Partition registers
   * - any other address
     - none
     - none
     - none
     - PSLVERR = 1, PRDATA = 0, no effect

Notes on the fields:

- STATUS.armed[p] is set when an ARM write for partition p is applied and cleared for every
  partition when the job is done. STATUS.frozen[p] shows ``capture_frozen`` of partition p, masked
  from the ARM write until the partition has dropped it.
- JOB_CYCLES keeps the value of the last finished job while a new job runs.
- PAIR_COUNT of every pair is cleared at job start. Result entry p x 16 + k holds common bin k of
  pair p, and entries at or beyond PAIR_COUNT[p] keep their old contents.
- The whole partition window is decoded by the top, so a word that the partition does not map reads
  0 without PSLVERR.
- ``irq`` is 1 while (IRQ_STATUS & IRQ_ENABLE) is not 0, driven from a ``clk_core`` flop.
- EVENT_SOURCE[p] is set by every ``event_overflow`` pulse of partition p, and EVENT_SOURCE[4+p] by
  every ``event_error`` pulse, in the cycle in which the same pulse sets IRQ_STATUS[2] or [3] and
  whether or not that bit was already 1. The bits are cleared only by writing 1 to them or by
  ``rst_core_n``. They have no enable and do not drive ``irq``.
- An interrupt handler first clears IRQ_STATUS[2] and [3], then reads EVENT_SOURCE and writes the
  value read back to it. An event after the clear then sets both registers again and raises ``irq``
  again, which may find EVENT_SOURCE already 0. In the other order an event between the read and
  the clear of IRQ_STATUS would be left in EVENT_SOURCE without an interrupt. A second event of a
  bit that the handler has just read, before the write-back, is cleared with it, so EVENT_SOURCE
  tells which sources fired and not how often.
- EVENT_SOURCE exists from release 1.1. In release 1.0, 0x0024 is not mapped and an access to it
  ends with PSLVERR = 1. Firmware can tell the releases apart by reading 0x0024 once an access has
  completed without PSLVERR (a read of ID, for example), since an access near a core reset may end
  with PSLVERR in either release.

Ports in reset
==============

No port accepts a transfer while the logic behind it is in reset. During a reset, and until the
logic acts after it, every control output is 0 (``tready``, ``capture_frozen``, ``capture_marker``,
the counts, ``config_acknowledge``, the events, ``apb_pready``, ``apb_pslverr`` and ``irq``).

.. list-table::
   :header-rows: 1

   * - reset
     - ports held off
     - first transfer after the release
   * - ``rst_rx_n``
     - every ``rxN_tready`` low
     - ``tready`` rises at most 8 ``clk_rx`` cycles after the release, and beats up to the first
       TLAST are dropped. From release 2.1 no beat leaves either FIFO in ``clk_core`` after the
       first core edge that comes 4 ns or more after ``rst_rx_n`` falls at the partition pin (the
       next edge if that one resolves late), and captures in waiting or capturing abort one edge
       later
   * - ``rst_core_n``
     - every ``rxN_tready`` low from the fall of ``rst_core_n``, every APB access ends with
       PSLVERR
     - an APB access whose setup phase begins before the sixth rising ``clk_apb`` edge after the
       release may end with PSLVERR or complete normally. An access whose setup phase begins at
       the sixth rising ``clk_apb`` edge after the release, or later, completes normally.
       ``tready`` as for ``rst_rx_n``
   * - ``rst_apb_n``
     - PREADY low, accesses wait
     - an access waits until the core side has finished any access it took before the reset, then
       completes with its own data

The minimum length of each reset is given in the specification, section Resets.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - Two bins of one lane with the same bin index close enough that the first one's Welch write
       is still in flight (repeated bin index)
     - The arbiter holds the second bin until the write is done. Both updates apply, in arrival
       order.
   * - A configuration access to the mask, average or peak against bin traffic
     - The access takes an idle arbiter slot, forced at the latest 64 core cycles after it is first
       pending, when one bin is withheld for one cycle. Bins ahead of the slot use the old mask
       word and bins after it the new one. Which bin falls first is free. An average or peak read
       returns the value after the writes of every earlier bin.
   * - A mask write against a bin's mask read in the same stage
     - Cannot happen. The write uses an idle slot.
   * - Two configuration accesses
     - One at a time, in the order of the APB accesses. Writes to one address take effect in that
       order.
   * - A CONTROL write against traffic
     - alpha and scale are sampled with each bin. Bins after the write use the new values. Which bin
       is the first is free.
   * - A RESTART write during a spectrum or between spectra
     - The spectrum in progress, if any, is updated normally, and the next spectrum restarts.
   * - An APB read of the result SRAM against engine writes
     - The read takes a cycle in which the queue does not write. During a job it returns the
       entry's contents at that time, old or new. The order is free.
   * - A write to ARM during a job or an open capture window, or in the cycle in which the top
       decides a capture start or freeze
     - Held, with STATUS[11] set, and applied when the job is done. Held writes add up (their
       masks are ORed).
   * - A trigger or COMMAND.start during a capture or a job
     - Ignored.
   * - A trigger and COMMAND.start in the same cycle, or a start while a request is pending
     - One request.
   * - COMMAND with both bits set
     - The force_job acts and the start is ignored.
   * - COMMAND.force_job during a job, or with no partition armed
     - Ignored.
   * - Channel A against capture writes on port A
     - Cannot meet. Channel A is used only while the partition is frozen, and port A is written only
       while it is not.
   * - Channel B against a port A write of the same snapshot word
     - Cannot meet. The top reads snapshots only during a job, when every partition it reads is
       frozen.
   * - Channels A and B reading the same snapshot word in one cycle (two engines on one remote)
     - Both return the word.
   * - A read and a write of one address on the two ports of a 2P macro
     - Never both in one cycle, by construction (the repeated-bin hold in the Welch loops, the
       frozen rule on the snapshot).
   * - Snapshot writes of both lanes in one cycle
     - Both are written through the shared queue. The order is free.
   * - An APB reset during an access
     - A write is done whole, if the core side had taken it, or not at all. It is never partly done.
       A read issued after the reset returns its own data.
   * - An access while the core is in reset
     - PSLVERR = 1, PRDATA = 0, no effect. An access whose access phase begins while
       ``rst_core_n`` is low ends with at most three wait states.
   * - An event and a write-one-to-clear of its IRQ_STATUS bit in the same cycle
     - The event wins and the bit stays 1.
   * - An event of partition p and a write-one-to-clear of its EVENT_SOURCE bit in the same cycle
     - The event wins and the bit stays 1. Other bits written 1 in that write are cleared.
   * - A read of EVENT_SOURCE or IRQ_STATUS in the core cycle in which an event sets a bit
     - The read returns the value before the event, and the next read shows the bit.
   * - A write-one-to-clear of IRQ_STATUS[2] or [3] while EVENT_SOURCE bits are set
     - Only IRQ_STATUS changes. The EVENT_SOURCE bits stay set until they are written 1 themselves,
       and a write to EVENT_SOURCE leaves IRQ_STATUS unchanged.
   * - ``capture_arm``, ``capture_start`` and ``capture_freeze`` at one partition in one cycle
     - The top never sends two. The partition takes the arm over the freeze and the freeze over the
       start.
   * - An ingress reset against a capture in waiting or capturing
     - Both lanes of the partition become done with count 0 and the partition freezes.
