========================
Tromso-UIH specification
========================

Tromso-UIH looks for uplink interference that several remote units of the DAS head-end see at the
same time. It serves eight remotes. Four identical ``remote_pair`` partitions each take the bin
streams of two remotes, keep a Welch average and a peak hold for every bin, flag bins that stand
out from their neighbours and from a mask, and capture the raw values of the flagged bins over 16
spectra. The top level, ``tromso_uih``, reads the four snapshots, picks the remote pairs whose
flagged bins overlap and correlates them in complex multiply-accumulate engines. Software sets the
design up and reads the results over APB3.

The design is built in IHP SG13G2 and timed at the corners slow_1p08V_125C, typ_1p20V_25C and
fast_1p32V_m40C. Ports, registers and the outcome of every conflict between requests are given in
the Tromso-UIH interface document.

Levels, clocks and modes
========================

The partition is hardened once and placed four times.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - cells (estimate)
     - SRAM macros
   * - partition
     - ``remote_pair``
     - 14,000
     - 4
   * - top
     - ``tromso_uih``
     - 17,000
     - 1

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - period (ns)
     - used in
     - setup uncertainty (ns)
     - hold uncertainty (ns)
   * - ``clk_core``
     - 140 MHz (release 3.0; 117.5 MHz and 8.5106 ns up to release 2.1)
     - 7.1429
     - both levels
     - 0.25
     - 0.05
   * - ``clk_rx``
     - 61.44 MHz
     - 16.276
     - partition ingress, passed through the top
     - 0.488
     - 0.05
   * - ``clk_apb``
     - 50 MHz
     - 20.0
     - top only
     - 0.60
     - 0.05
   * - ``scan_clk``
     - 25 MHz
     - 40.0
     - both levels, shift only
     - 1.20
     - 0.05

The three functional clocks are asynchronous to each other. Only Gray-coded FIFO pointers and
handshake levels cross between them, each through a two-flop synchronizer. FIFO entries and bridge
payloads are read in the other domain only after the synchronized pointer or request shows them
stable.

The design has two modes. In ``func`` the design runs on its three functional clocks. In ``shift``
``scan_mode`` and ``scan_en`` are 1 and clock muxes at the top's roots of ``clk_core``, ``clk_rx``
and ``clk_apb`` select ``scan_clk``, so the shift clock runs on the balanced functional trees. The
partition has no clock mux and no ``scan_clk`` port. Its shift constraints create ``scan_clk`` on
its ``clk_core`` and ``clk_rx`` ports, and only ``scan_clk`` exists in that mode. Every port budget
and clock limit below names its mode.

The resets ``rst_core_n``, ``rst_rx_n`` and ``rst_apb_n`` are active low. Each is asserted
asynchronously and released through a two-flop reset synchronizer in every domain that uses it, at
each level. The partition receives the raw resets, so it signs off on its own. Under
``scan_mode`` = 1 every reset synchronizer output follows its raw input, so scan controls the
resets.

Memories
--------

Every macro sits behind a wrapper, with its BIST inputs tied to 0, ``A_DLY`` and ``B_DLY`` tied to 1
and the bit masks tied to all ones. All pins are on one long edge.

.. list-table::
   :header-rows: 1

   * - instance
     - level
     - macro
     - size (um)
     - use
   * - ``u_average``
     - partition
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - Welch average, port A reads, port B writes
   * - ``u_peak``
     - partition
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - 402.61 x 219.77
     - peak code, port A reads, port B writes
   * - ``u_mask``
     - partition
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - 236.80 x 191.34
     - mask code
   * - ``u_snapshot``
     - partition
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - raw values, port A writes during capture and serves channel A, port B serves channel B
   * - ``u_result``
     - top
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - correlation results

That makes 16 macros in the four partitions and one at the top. At the slow corner the read data
appears 6.6 ns after the clock edge that samples the address (2.4 ns at the fast corner), 6.9 ns
with the late derate, out of a 7.14 ns period. Read data is therefore registered one cycle later
with no logic in front of the register, the register is placed within a few hundred um of the
pins, and every clock pin that reads is clocked early (Clocking, Scheduled offsets). A read and a write of the
same address on the two ports of a 2P macro in one cycle give undefined read data. The design
never issues them (see the interface document, section Where requests meet).

SRAM contents are not reset. The Welch state is rebuilt by the restart mechanism below, and
software writes the mask before it arms a capture.

Partition ``remote_pair``
=========================

The partition handles two remotes, called lanes. Lane 0 is the remote on ``rx0``, lane 1 the one on
``rx1``. The average, peak and mask SRAMs are addressed by {lane, bin}, nine bits with the lane in
bit 8. The units below follow the data flow.

Ingress
-------

Each lane has an asynchronous FIFO from ``clk_rx`` to ``clk_core``, built from flops, with
Gray-coded pointers through two-flop synchronizers. An entry holds {tlast, tuser[7:0], tdata[31:0]},
41 bits. ``tready`` comes from a flop. It is computed one cycle ahead, so it is low before the
FIFO can overflow and a beat is never lost.

The depth follows from the worst burst, a whole spectrum at one beat per ``clk_rx`` cycle on both
remotes at once. The derivation below is that of the 117.5 MHz grade. At 140 MHz (release 3.0)
the core drains 140 M bins/s against the 122.88 M beats/s that both remotes can offer, so the
rate excess is gone and the FIFOs hold only the synchronizer and ``tready`` latency; no port
traffic can fill them. Both remotes then offer 2 x 61.44 = 122.88 M beats/s, and the core drains 117.5 M
bins/s shared between them, so each FIFO gains 256 x (1 - 117.5 / 122.88) entries over the
spectrum. The synchronizers and the registered ``tready`` add to that.

.. list-table:: Ingress FIFO depth, per lane
   :header-rows: 1

   * - contribution
     - entries
   * - rate excess over 256 beats, 256 x (1 - 117.5 / (2 x 61.44))
     - 11.2
   * - late start of the core side, which sees the first write up to 3 core cycles late (write
       pointer synchronizer and the arbiter's read), 3 bins shared by two lanes
     - 1.5
   * - reads not yet seen by the write side, 2 ``clk_rx`` cycles of read pointer synchronizer at
       0.96 reads per cycle
     - 1.9
   * - the beat accepted in the cycle after the registered ``tready`` was decided
     - 1.0
   * - total
     - 15.6

Sixteen entries would leave 0.4 entries of margin and none for a synchronizer that resolves a cycle
late. The burst run at the nominal clocks peaked at 13 stored entries and a write-side count of
15, and with the core period lengthened by 0.04% (8.514 ns) ``tready`` fell in 4 to 32 beats of the
burst. Release 1.0 therefore used 32 entries. Release 2.0 uses 24, which hold the burst with the
core period up to 8.80 ns (3.4% long, a write-side count of 23), with no configuration access to
the mask, average or peak during the burst. From 8.81 ns on ``tready`` falls
in some bursts and holds beats back, and none is lost. The burst counted here is one spectrum on
each remote, followed by at least 32 ``clk_rx`` cycles without tvalid (interface document, Ingress
streams). Two whole spectra back to back on both remotes, which release 1.1 took with a write-side
count of 27, make the 24-entry FIFO hold back beats. In
steady operation each remote delivers 51.2 M bins/s and the partition runs at 2 x 51.2 / 117.5 =
87.1% of its bin rate, 73.1% at 140 MHz.

A pointer counts from 0 to 47 as {lap, index}, so the index addresses the storage directly. It
crosses as the reflected Gray code of the count plus 8, the middle 48 codes of the 6-bit code,
whose first and last differ in one bit like any neighbours. The code of pointer 0 is XORed out, so
pointer 0 crosses as 0 and the pointer flops and synchronizers reset to 0. Each entry row loads on
its own integrated clock gate, enabled when the row is written, so the storage flops need no hold
multiplexer. Under ``scan_en`` every gate passes the clock, so the rows shift with their chains.

Arbiter
-------

A round-robin arbiter takes one bin per core cycle from the two FIFOs into the shared pipeline.
Two rules can withhold a bin:

- A bin whose {lane, bin} address equals that of a Welch write still in flight is held until that
  write is done. This happens only for a repeated bin index. There is no forwarding path.
- A pending configuration access to the mask, average or peak SRAM gets an idle slot as soon as the
  arbiter has no bin, and at the latest 64 core cycles after it became pending. The arbiter then
  withholds one bin for one cycle.

Bins of a spectrum are expected in ascending order 0 to 255. The partition uses TUSER as the
address and checks only that TLAST comes with bin 255.

Power stage
-----------

The power is p = I*I + Q*Q with I = tdata[15:0] and Q = tdata[31:16], both signed. p is unsigned,
32 bits wide, and at most 2^31 (for I = Q = -32768). The stage has two pipeline registers.

Welch update
------------

The average and the peak are each a read-modify-write loop on a 2P macro. Port A reads, port B
writes. Each loop is exactly one cycle from the registered read data to the write-port inputs. The
read registers sit with the loop logic, not at the macro pins. The read path has about 0.9 ns to
spare at balance, which pays for the wire from the pins to the loop. ``alpha`` is CONTROL[3:0] and
is sampled with every bin.

Each lane keeps a 16-bit dither accumulator w, reset to 0 by ``rst_core_n``. When a TLAST beat of
that lane passes the Welch stage, w advances by the odd constant 0x9E37 (2^16 divided by the golden
ratio), modulo 2^16. Beats that the core side drops after a FIFO reset do not advance it. The dither
is d = w[alpha-1:0], with d = 0 for alpha = 0, and every bin of a spectrum sees the same d.

Because the step is odd, d takes every value of 0 to 2^alpha - 1 exactly once in any 2^alpha
successive spectra, and within each residue class of the spectrum number modulo 2^k it is spread
evenly at a spacing of 2^k. This sequence was chosen over two simpler ones. The low bits of a plain
spectrum count ramp slowly, and an input alternating between 100 and 300 at alpha = 8 then swings
between about 200 and 248. The same bits in reverse order line up with any input of period two, and
leave a band around the mean in which the average never moves (it stopped at 232).

The average update is::

    a_new = a + ((p + d - a) >>> alpha)

where the difference is signed, 34 bits wide, and the shift is arithmetic (floor). a_new fits 32
bits unsigned. Without d the truncation never follows a rise smaller than 2^alpha. With
alpha = 8, a = 100 and a constant p = 350, the step (350 - 100) >>> 8 is 0 for ever. With d the step
is 1 whenever d >= 6, that is in 250 of every 256 spectra, and the average rises towards p. Over
2^alpha spectra the truncation is unbiased.

The peak and the mask use a 16-bit power code that is monotonic in the value v:

- for v < 2048, code(v) = v
- otherwise e = msb(v) - 10, which lies between 1 and 21, and code(v) = {e[4:0], v[9+e : e-1]},
  the exponent followed by the 11 bits below the leading one

The code equals v for every v < 4096. As an example, v = 1,000,000 has its leading one in bit 19, so
e = 9 and the mantissa is v[18:8] = 3906 - 2048 = 1858. The code is 9 x 2048 + 1858 = 20,290
(0x4F42), and it stands for 3906 x 2^8 = 999,936. The largest 32-bit value gives 45,055 (0xAFFF).

The peak update is pk_new = max(pk, code(p)) on 16-bit codes. The dither does not enter the peak.

A restart bit per lane makes the next spectrum write its values in place of the update. In a
restart spectrum a_new = p and pk_new = code(p). The restart spectrum is the first spectrum that
starts after a TLAST once the bit is set, whatever its length. Bins that it does not carry keep
their old values. The bit is taken when that spectrum starts, so a RESTART written during the
restart spectrum restarts the next one as well.
The bits are set by ``rst_core_n``, by a write to RESTART and by a reset of the ingress FIFO (see
Resets).

Mask
----

The 1P 512x16 mask is read at {lane, bin} as the bin passes, and the mask code travels with the bin
to the detector. Configuration reads and writes of the mask use idle arbiter slots, so they never
meet a bin's read.

Detector
--------

Each lane has its own detector with a 17-entry shift window. An entry holds {valid, a_new[31:0],
tdata[31:0], bin[7:0], mask[15:0], spectrum tag[1:0], first-of-spectrum}. The centre is entry 8.
The window doubles as the raw-bin delay line, so the raw value reaches capture together with its
own flag. The spectrum tag advances at every first-of-spectrum bin, and the spectrum start is the
first bin after a TLAST beat.

A lane's window shifts when a bin of that lane leaves the Welch stage, or by an idle flush step
that inserts an entry with valid = 0. After the TLAST bin of a spectrum has entered, the next 8
shifts complete the old spectrum. A bin of the next spectrum counts as one of those shifts, and a
flush step is inserted only while that lane has no bin pending. One bin per core cycle still flows
through the shared pipeline.

A spectrum cut by the ingress reset has no TLAST bin, so no flush steps follow it and its last
entries wait ahead of the centre. When the first bin of the next spectrum enters a window whose
last bin was not a TLAST bin, the cut spectrum's entries ahead of the centre are marked invalid, and
the entry that moves into the centre is not judged when it is one of them. The cut spectrum's
entries are those that entered from its first-of-spectrum bin on: the newest entries, up to and
including the newest entry with the first-of-spectrum bit. Entries of earlier spectra stay valid,
so the last bins of a spectrum with its TLAST, which wait ahead of the centre when the next
spectrum begins at once, are judged as the following bins push them to the centre. No bin of a cut
spectrum therefore reaches the capture point once the next spectrum has begun, and none raises
``capture_marker`` or ``event_trigger`` late.

At every shift with a valid centre, the centre is judged. Let a be the centre's average, n the
number of valid entries among the 8 on each side that carry the centre's spectrum tag (0 to 16),
and S the sum of their averages. The bin is flagged when all three hold:

- code(a) > mask
- n > 0
- a x n x 16 > scale x S, with scale = CONTROL[11:4] as an unsigned u4.4 number

The products are exact (40 bits on the left, 44 on the right), so the rule reads a > (scale / 16)
x mean. Entries of another spectrum and flush entries are left out, so bins near the edges use only
their in-spectrum neighbours. Bin 0 uses bins 1 to 8 (n = 8), and bin 255 uses bins 247 to 254. For
example, with scale = 0x20 (2.0), a centre at a = 5000 among 16 neighbours at 1000 gives 5000 x 16 x
16 = 1,280,000 against 32 x 16,000 = 512,000, and the bin is flagged when its mask is below
code(5000) = 4548.

The centre's flag, raw value, bin, mask, tag and first-of-spectrum bit then enter a flag pipeline
of fixed length in core cycles. Its last register is the capture point, where capture reads all of
them together.

Latency rule
------------

The flag of bin k is valid at the capture point at most 11 core cycles after bin k+8 of the same
lane leaves its FIFO. For bins 248 to 255 the bound counts from the matching shift, a flush step or
a bin of the next spectrum. The RTL checks the rule with an assertion.

Capture
-------

Each lane runs its own capture at the capture point. The states are idle, armed, waiting,
capturing and done. They change as follows:

- ``capture_arm``, in any state, clears the lane's list and count and enters armed.
- ``capture_start`` in armed enters waiting.
- In waiting, the next spectrum start at the capture point begins capture spectrum 0 and enters
  capturing.
- In capture spectrum 0 every flagged bin is appended to the lane's list, up to 16 bins. The list is
  ascending because bins arrive in order, and further flags are ignored. The raw tdata of each listed
  bin is written to snapshot word {lane, 4'd0, slot}.
- In capture spectra 1 to 15 the raw tdata of every listed bin is written to {lane, spectrum[3:0],
  slot}. The bins are matched by index in list order.
- After the TLAST bin of spectrum 15 the lane is done. A count of 0 is allowed, and such a lane still
  runs through its 16 spectra.

The snapshot word address is therefore {lane, spectrum[3:0], slot[3:0]}. The bin lists and counts
are flops, and ``capture_count0`` and ``capture_count1`` show the counts.

``capture_frozen`` is 1 when both lanes are done and stays 1 until the next ``capture_arm``. Port A
of the snapshot is written only while the partition is not frozen. ``capture_freeze`` makes every
lane that is not done become done with count 0 and an empty list, while lanes that are already done
keep their lists. The partition is then frozen.

Both lanes can produce a snapshot write in the same cycle, so the writes reach port A through a
short queue shared by the two lanes. Each lane writes at most 16 words per spectrum, so the queue
empties between bursts.

``event_trigger`` pulses once per arming, when a lane in armed state has a flagged bin at the
capture point. ``capture_marker`` pulses for one cycle each time a lane's capture point passes a
valid bin with index 128, in any state. The top times ``capture_start`` from it.

Snapshot read channels
----------------------

The top reads each partition over two channels with a fixed latency of 3 core cycles. Addresses 0 to
511 read snapshot words, 512 to 543 read the bin lists (entry 512 + 16 x lane + slot, with a valid
bit for slot < count), and 544 to 1023 read 0. Channel A reads port A and is used only while the
partition is frozen. Channel B reads port B at any time. The timing and the data format are in the
interface document.

Configuration bus
-----------------

The top's register file reaches the partition's registers and SRAMs over a four-phase
request/acknowledge bus in ``clk_core``. Register accesses (CONTROL, RESTART, STATUS) complete
without a slot. Accesses to the mask, average and peak go down the pipeline in an idle arbiter
slot. An average or peak read returns the value after the writes of every earlier bin, because the
read is held like a bin when its address matches a write in flight.

Events
------

The partition reports three events to the top:

- ``event_overflow`` pulses once for each stall episode of either lane. A stall is a ``clk_rx``
  cycle in which ``tvalid`` is high and ``tready`` is low while neither side of that FIFO is in
  reset. Flow control keeps the FIFO itself from overflowing, so the event tells software that a
  remote sends faster than the partition drains. The episode start is carried into ``clk_core`` as a
  toggle through a synchronizer. Cycles before ``tready``'s first rise after a reset are not
  stalls.
- ``event_error`` pulses for every beat read from a FIFO that carries TLAST with a bin index other
  than 255, including beats that are dropped after a FIFO reset.
- ``event_trigger`` is described under Capture.

Top ``tromso_uih``
==================

Remote r is lane r % 2 of partition r / 2. The partitions are ``u_pair0`` to ``u_pair3``. The top
runs in ``clk_core`` except for the APB side of its bridge.

Capture control
---------------

The top owns arming and the capture window, so every armed remote captures the same 16 spectra.
It works as follows:

- A write to ARM arms the partitions in its mask with a ``capture_arm`` pulse and clears their
  frozen state in the top's view. An ARM write while a capture window is open or a job is running is
  held and applied when the job is done. The cycle in which the top decides a ``capture_start`` or
  a ``capture_freeze`` counts as part of the window, so a partition never receives an arm together
  with either.
- A capture request comes from the first ``event_trigger`` of an armed partition or from
  COMMAND.start, while some partition is armed and no capture window or job is open. A trigger or a
  start during a capture or a job is ignored.
- With a request pending, the next ``capture_marker`` from any armed partition makes the top send
  ``capture_start`` to every armed partition in one and the same cycle.
- COMMAND.force_job sends ``capture_freeze`` to every armed partition, whether or not a window is
  open, and cancels a pending request. Remotes that had not finished count 0. It is ignored while a
  job is running or while no partition is armed.
- When every armed partition is frozen after a ``capture_start`` or a force_job, IRQ_STATUS.capture
  is set and the job starts. The remotes of a partition that was not armed count as empty.
- When the job is done every partition leaves the armed state, and a held ARM is applied.

The marker rule makes every armed remote start at the same following spectrum start. Remotes
deliver the same spectrum within 96 bins of each other at their capture points. When the first
marker arrives from a lane at bin 128 of spectrum n, every other armed lane lies between bin 32 and
bin 224 of the same spectrum. ``capture_start`` reaches every partition within the 4 core cycles
that the interface allows, in which a lane moves by 4 bins at most. Every lane is still inside
spectrum n and begins capture spectrum 0 at the start of spectrum n+1. Without the marker, a start
that falls between two remotes' bin 0 would pair spectrum n+1 of one remote with spectrum n of the
other.

Flag table
----------

At job start the scheduler reads the 8 bin lists, 16 entries of {valid, bin[7:0]} each, from the
armed partitions over the read channels into flops. The 16 reads on each channel are pipelined and
take about 20 cycles with the channel latency. Lists of partitions that were not armed are empty.

Pairs and common bins
---------------------

A pair (i, j) with i < j over remotes 0 to 7 has the index p in lexicographic order, so (0,1) is 0,
(0,7) is 6, (1,2) is 7 and (6,7) is 27. The common bins of a pair are the bins present in both
lists. The k-th common bin in ascending order carries slot_a, its slot in the list of i, and slot_b,
its slot in the list of j.

For common bin k the engine computes these sums over s = 0 to 15:

- Re = sum of (Ia x Ib + Qa x Qb)
- Im = sum of (Qa x Ib - Ia x Qb)

where a is snapshot word {lane_i, s, slot_a} of partition i / 2, b is word {lane_j, s, slot_b} of
partition j / 2, and I = word[15:0] and Q = word[31:16] are signed. That is the sum of x_a x
conj(x_b) over the 16 spectra.

Scheduler
---------

The scheduler merges each pair's two sorted lists into a queue of common bins {slot_a, slot_b,
bin}. One merge step per cycle takes at most 32 cycles for a pair and 896 for all 28, well within
the engines' time, so the merges run ahead of the engines once the first is done.

A free engine gets the next pair, in index order but skipping ahead where needed, that is
compatible with the pair on the other engine. Two pairs are compatible when no partition is asked
for more than its two channels. A same-partition pair such as (0,1) takes both channels of its
partition. Two same-partition pairs of different partitions, such as (0,1) and (2,3), run together.
Pairs with no common bin are skipped.

The throughput goal is a full job, 28 pairs with 16 common bins in every remote, in at most 4,400
core cycles from job start to IRQ_STATUS.correlation. The budget is as follows.

.. list-table:: Correlation budget
   :header-rows: 1

   * - item
     - cycles
   * - MACs, 28 pairs x 16 bins x 16 spectra = 7,168 on two engines, 14 rounds of 256
     - 3,584
   * - list reads, first merge, pipeline fill and drain, result writes (about 58 per round)
     - 816
   * - goal
     - 4,400

Skip-ahead is what gives 14 rounds. The four same-partition pairs run two at a time in 2 rounds, and
the 24 cross-partition pairs run two at a time in 12 rounds, since any two of them use at most two
channels of any partition. An in-order walk cannot pair a same-partition pair with its successor,
which needs a channel of the same partition. (0,1), (2,3), (4,5) and (6,7) then each run alone,
which gives 16 rounds, 4,096 MAC cycles, and with the same overhead per round 5,024 cycles.

``ENGINES`` is 1 or 2, with 2 as the default. One engine needs 7,168 MAC cycles, so only
``ENGINES`` = 2 meets the goal.

Crossbar
--------

The crossbar connects the 8 read channels, two per partition, to the 4 operand ports, two per
engine. It is registered at both ends. The scheduler gives each operand a free channel of its
partition, and channel A is used only on frozen partitions, which every armed partition is during a
job.

Engines
-------

Each engine computes one x_a x conj(x_b) per cycle with 4 pipelined 16x16 signed multipliers
(Ia x Ib, Qa x Qb, Qa x Ib, Ia x Qb) and two 37-bit accumulators, enough for 16 terms of twice
2^30. The result for common bin k of pair p is stored at entry p x 16 + k as {Im >>> 5, Re >>> 5},
two signed 32-bit halves with the real part in bits [31:0] and the imaginary part in [63:32]. The
shifts are arithmetic (floor). PAIR_COUNT[p] receives n, the number of common bins. All PAIR_COUNT
registers are cleared at job start, and result entries beyond n keep their old contents.

Result SRAM
-----------

The 1P 512x64 result SRAM holds 28 x 16 = 448 entries. Entries 448 to 511 are never written by a
job. Engine results reach the SRAM through a small queue, and APB reads take the cycles in which
the queue does not write. Each engine writes one entry per 16 MAC cycles, so at least 14 of every
16 cycles are free.

When the job is done, IRQ_STATUS.correlation is set, JOB_CYCLES holds the core cycles from job start
to done, and a held ARM is applied.

APB bridge
----------

The APB3 slave runs in ``clk_apb``. PRDATA, PREADY and PSLVERR come from flops, so no path runs from
an APB input to an APB output within one cycle. An access completes with PREADY high for exactly one
cycle.

The bridge passes each access to ``clk_core`` by a four-phase request and acknowledge through
synchronizers, and starts a new request only after it has seen the acknowledge low. The payload
registers (address, write data, write) are not reset, because a reset of one side must never change
an address or data word that the other side is sampling. The request and acknowledge state are
reset.

On the core side an access engine, made up of the register file and the configuration bus master,
takes the request. It is reset only by ``rst_core_n``. Once it has taken a request it finishes that
access, so a write is done whole, and it discards the reply when an APB reset came in between. New
requests wait until it is idle.

Register file and interrupt
---------------------------

The register file decodes the APB byte address into top registers, the result window and one window
per partition on the configuration bus. The map is in the interface document.

``irq`` is driven from a ``clk_core`` flop and is 1 while any IRQ_STATUS bit is set together with
its IRQ_ENABLE bit. The status bits are:

- correlation, set when a job is done
- capture, set when every armed partition is frozen
- overflow, set by ``event_overflow`` of any partition
- error, set by ``event_error`` of any partition

Each bit is cleared by writing 1, and an event in the same cycle wins over the clear.

From release 1.1, EVENT_SOURCE keeps one overflow bit and one error bit for each partition. They are
set by the same samples of ``event_overflow`` and ``event_error`` that set IRQ_STATUS[2] and [3],
cleared in the same way, and reset by ``rst_core_n`` only. They do not drive ``irq``.

Resets
======

Reset of one domain alone
-------------------------

A unit that spans two domains (the ingress FIFOs and the APB bridge) is reset as a whole by either
domain's reset. A domain that keeps running never takes the other domain's reset on an
asynchronous clear. It brings the reset in through its own synchronizer, synchronized on assertion
too, and uses it as a synchronous clear.

``rst_rx_n`` alone:

- Both sides of every ingress FIFO are emptied. The write side is reset directly, and the core side
  is cleared by the synchronized reset. The core side blocks FIFO reads before the cleared pointers
  arrive.
- ``tready`` is low while either side is in reset and stays low until both sides are released.
- After the reset the core side drops beats up to and including the first beat with TLAST, then sets
  that lane's restart bit.
- A capture in waiting or capturing is aborted in both lanes of every partition. The lanes become
  done with count 0, and the partition freezes. Lanes in idle or armed keep their state, and so do
  the lanes of a partition in which neither lane was waiting or capturing.
- The Welch SRAM contents, the dither accumulators, the top and the APB side keep their state.

The ingress FIFOs make two exceptions to the rule above, one for each reset. Each raw reset clears,
on assertion, the synchronizer through which the other domain sees it, and leaves the release
synchronized in both stages. The exception for ``rst_core_n`` is given under ``rst_core_n`` alone
below. From release 2.1 ``rst_rx_n``, through an
AND with the core side's own reset, also clears the two stages of the core side's synchronizer of
the rx reset (``u_rx_reset_sync``) on assertion. ``core_active``, which enables FIFO reads, samples
the cleared stage directly, so the core side stops reading before the cleared write pointer can
reach it. The release is synchronized in both stages as before. With ``rst_rx_n`` alone, in
release 2.1:

- The core side of each FIFO stops reading at the first ``clk_core`` edge that comes 4 ns or more
  after ``rst_rx_n`` falls at the partition pin, or at the next edge if that one resolves the
  clear late. A beat written before the reset can still leave at that edge, no beat leaves at a
  later edge until the reset is released, and no entry leaves twice. The 4 ns are the 3.0 ns bound
  of the raw reset and the clear's delay to ``core_active``, counted from the partition pin, so the
  top's wire does not enter them. The cleared write pointer reaches the
  core side no earlier than one edge later.
- ``core_ready`` therefore falls one core cycle earlier than in release 2.0, two when the 2.0 FIFO's
  ``rx_active`` synchronizer would have resolved late. A capture in waiting or capturing is
  aborted at the next edge, so the capture counts and ``capture_frozen`` move by as much.
  ``tready`` is unchanged.
- ``core_active`` is a one-flop synchronizer of the assertion. Paths from it kept 3.39 ns of slack
  at the slow corner at 117.5 MHz (release 2.0 partition), the time left for resolution. From
  release 3.0 they are bounded to 3.8 ns, which keeps at least 3.3 ns of the 7.14 ns period. With
  a resolution time constant of up to 0.15 ns and one assertion of ``rst_rx_n`` per second, 3.3 ns
  gives a mean time between failures of about 9 x 10^3 years per FIFO, about 10^3 years for the
  eight FIFOs of a chip; unbounded, the 140 MHz layout kept 1.96 ns, about 1.2 years per FIFO.
- The 66 ns minimum length still holds, for the rx side and the return of the cleared pointers.
  The raw reset must be free of glitches, since a runt that clears only the core side would read
  old rows again.

In release 2.0 the core side is cleared by the synchronized reset alone, and one stale entry can
leave a FIFO when the write pointer's synchronizer takes the cleared pointer a cycle before the
``rx_active`` synchronizer (design review, section Release 2.1 rx reset fix).

``rst_core_n`` alone:

- Every ``clk_core`` flop with a reset is reset, at both levels. Capture lanes return to idle, the restart bits
  are set, the dither accumulators, CONTROL, IRQ_STATUS, IRQ_ENABLE and (from release 1.1)
  EVENT_SOURCE take their reset values, and a
  running job is dropped.
- ``tready`` falls with the reset, so no port takes a beat while the core side is in reset. The
  raw ``rst_core_n``, through an AND with the rx side's own reset, clears both stages of the rx
  side's synchronizer of the core reset (``u_core_reset_sync``), and ``tready`` is the registered
  room flag gated by that synchronizer's output. The delay from the partition's ``rst_core_n`` pin
  to its ``tready`` pins is bounded to 3.0 ns. A beat whose ``clk_rx`` edge comes later is refused.
- The write side of every ingress FIFO is cleared at the next ``clk_rx`` edge, and ``tready`` stays
  low until both sides are released. The core side then drops beats up to the first TLAST as above.
- The APB side sees the core reset state through a synchronizer. An access whose access phase
  begins while ``rst_core_n`` is low ends with at most three wait states, with PSLVERR = 1 and
  PRDATA = 0, and no access reaches the core. An access in flight when the reset falls ends in the
  same way, or completes normally with the reply that the core side gave before the reset. The
  reply registers of the access engine (read data and error) have no reset and load only as an
  access ends, so a reply stays unchanged from before the acknowledge rises until the next access
  ends.
- SRAM contents are kept, the mask and the result SRAM included.

``rst_apb_n`` alone:

- The APB slave and the APB side of the bridge are reset. The core side of the bridge is cleared by
  the synchronized ``rst_apb_n``.
- An access that the core side had taken is finished there, and its reply is discarded. A write is
  therefore done whole or not at all, and a read issued after the reset returns its own data.
- Captures, jobs, registers and the partitions carry on.

Minimum lengths
---------------

Each reset must be held for 4 periods of the slowest clock that must see it. Two periods let the
foreign synchronizer capture the asserted level with no timing hazard, and two more carry the
cleared pointers or handshake state through the two-flop synchronizers in the other direction while
the clear is still held.

.. list-table::
   :header-rows: 1

   * - reset
     - clocks that see it
     - slowest period (ns)
     - minimum length (ns)
   * - ``rst_core_n``
     - ``clk_core``, ``clk_rx`` (FIFO write sides), ``clk_apb`` (bridge status)
     - 20.0
     - 80
   * - ``rst_rx_n``
     - ``clk_rx``, ``clk_core``
     - 16.276
     - 66
   * - ``rst_apb_n``
     - ``clk_apb``, ``clk_core``
     - 20.0
     - 80

The resets may be asserted together and in any order. No port accepts a transfer while the logic
behind it is in reset. The interface document gives when each port accepts transfers again.

Clocking
========

Clock plan
----------

.. list-table::
   :header-rows: 1

   * - clock
     - insertion limit, whole path (ns)
     - inside a partition (ns)
     - plan
   * - ``clk_core``
     - 5.1
     - 2.7
     - top trunk 1.6 ns to the spine centre, partition balanced arrival at most 1.7 ns
   * - ``clk_rx``
     - 4.6
     - within the whole path
     - balanced trunk to the four partitions' west pins, 1.45 ns placed, partition about 0.95 ns
   * - ``clk_apb``
     - 2.7
     - not used
     - top only

The SRAM clock pins that write only (port B of ``u_average`` and ``u_peak``) are balanced sinks of
``clk_core``, like the flops. The tree left them about 0.3 ns ahead of the mean flop arrival, so
from release 3.0 the flow hangs them, like the early pins, on the tree level that brings them to
the mean. Every clock pin that reads carries a scheduled offset. The skew over
the flops and SRAM clock pins of one clock that carry no scheduled offset is at most 0.6 ns,
measured flat across both levels in both modes and at every corner. In ``shift`` the clock is
``scan_clk`` over all three trees. A balanced SRAM clock pin may arrive before or after the mean
flop arrival, as long as the spread stays within the limit.

Scheduled offsets
-----------------

The SRAM clock pins and the Welch loop registers may carry a scheduled offset from the balanced
arrival. The offset is at most 1.0 ns early. It is at most 0.9 ns late, so a 1.7 ns partition tree
stays within the 2.7 ns partition insertion limit. An early SRAM clock shortens the 6.6 ns read
path and eases hold at the macro inputs, but it takes the same time from the write side.

The rules are:

- An offset is used only where placed timing shows the need.
- Every offset is entered in the offset table with its path, its reason and its planned value at
  every corner, because buffer delays shrink by about half at the fast corner.
- The routed offset lies within 150 ps of the planned value at each corner.
- Offsets move hold onto the fast corner, so every offset is checked there.

The offsets are the SRAM read clocks (Release 3.0 timing plan). Each planned value comes from the
pin's window in the timing plan, not from a layout:

- At the slow corner the read path needs the macro's clock-to-output of 6.9 ns with the late
  derate, the capture flop's 0.30 ns setup, 0.25 ns of uncertainty and about 0.1 ns of wire, so
  a partition read clock must come at least 0.41 ns early. The rule allows 1.0 ns. The port's
  own inputs (address, enables, the capture queue's write data at ``u_snapshot`` port A and the
  configuration writes at ``u_mask``) kept 2.7 ns and more on balanced trees, and an early clock
  eases hold at the macro inputs. We plan -0.75 ns, which keeps 0.34 ns to the need and 0.25 ns
  to the limit. The top's result read needs about 0.3 ns (release 3.0 kept +0.139 ns at an
  offset of -0.43 ns, run r50), and we plan -0.45 ns.
- At the other corners an offset built of buffers and wire shrinks as the tree does. We scale
  the slow value by the ratio of the clock plan's ``clk_core`` insertion delay at that corner to
  the slow one, 0.62 at the typical and 0.41 at the fast corner (release 3.0, run r50). At the
  fast corner the read needs no offset (2.4 ns clock-to-output), so every planned value there
  lies inside its window.
- The flow aims at the slow value against the mean flop arrival of the pin's level and keeps the
  tap and buffer that come nearest. The flat clock check holds every routed offset to 150 ps of
  its planned value at each corner, against the mean arrival at all flops of both levels, and to
  1.0 ns in magnitude. A planned value that is moved after a layout gives its reason here.

.. list-table:: Offset table
   :header-rows: 1

   * - sink
     - path
     - reason
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``*u_average.u_macro/A_CLK``
     - ``u_average`` ``A_DOUT`` to ``u_welch.average``
     - SRAM read, 6.9 ns clock-to-output with derate
     - -0.75
     - -0.46
     - -0.31
   * - ``*u_peak.u_macro/A_CLK``
     - ``u_peak`` ``A_DOUT`` to ``u_welch.peak``
     - SRAM read
     - -0.75
     - -0.46
     - -0.31
   * - ``*u_mask.u_macro/A_CLK``
     - ``u_mask`` ``A_DOUT`` to ``u_welch.mask``
     - SRAM read
     - -0.75
     - -0.46
     - -0.31
   * - ``*u_snapshot.u_macro/A_CLK``
     - ``u_snapshot`` ``A_DOUT`` to ``u_channel_a.sram_word``
     - SRAM read on channel A
     - -0.75
     - -0.46
     - -0.31
   * - ``*u_snapshot.u_macro/B_CLK``
     - ``u_snapshot`` ``B_DOUT`` to ``u_channel_b.sram_word``
     - SRAM read on channel B
     - -0.75
     - -0.46
     - -0.31
   * - ``u_result.u_macro/A_CLK``
     - ``u_result`` ``A_DOUT`` to ``u_correlator.u_result_writer.read_capture``
     - SRAM read of results
     - -0.45
     - -0.28
     - -0.18

What each offset takes from the write side of its macro, and the hold margins it leaves at the
fast corner, are in the run record of run r45.

Up to release 2.1 no offset was entered. Flat timing of run r27 at 8.51 ns found every path that
an offset would move positive on the balanced trees (SRAM read 1.182 ns, average loop 1.495 ns),
and the balanced trees reached the SRAM clock pins up to 0.285 ns ahead of the mean flop arrival
inside the skew limit.

Floorplan
=========

Utilization and outlines
------------------------

Utilization is the standard-cell area (every placed instance except fill and macros) divided by the
core area less the macro area, measured on the routed design. Every level targets 56%, and the
outline is sized so that the routed design comes to 56%, not lower.

The partition outline follows from the first full-size scan netlist::

    A_core = A_macro + (1 + g) x A_netlist / 0.56

A_macro is the area of the four macros, A_netlist the cell area of the scan netlist, and g the
growth from the clock tree and the repairs. The width is set by the two macro rows and the strip
for the north pins, and the height follows from A_core. The top's width is set by the partitions,
the channel and the margins, and its spine height by the top's own cells::

    W_top = 2 x W + 25 + 2 x 16
    W_top x (2 x H + H_spine + 13) - 4 x W x H - A_result = (1 + g_top) x A_netlist_top / 0.56

The spine is at least the result SRAM's height, its halos and a 58 um pin field below it (271.8
um), and it is rounded up to whole rows. The table holds the figures in force. The first full-size
scan synthesis replaced the provisional netlist areas, and the growth allowances were then set
from the routed runs, a little under the measured growth, so that routing lands at or above 56%.

.. list-table:: Outline figures (release 1.0 from the RTL of b44d71b, runs r16 and r19; release 2.0, run r32)
   :header-rows: 1

   * - quantity
     - plan
     - release 1.0 and 1.1
     - release 2.0
   * - A_macro, partition (2 x 150,650 + 88,482 + 45,309)
     - 435,091 um2
     - 435,091 um2
     - 435,091 um2
   * - growth g, partition
     - 15 to 20%
     - 5.0% allowed, 6.4% measured to routing
     - 7.0% allowed, 8.3% measured to routing
   * - spare share s, partition
     -
     -
     - 1.4% allowed, 1.16% placed
   * - A_netlist, partition (scan netlist)
     - about 387,000 um2
     - 806,051 um2
     - 656,646 um2
   * - partition core W x H (aspect 1.27)
     - 1,260 x 990 um
     - 1,572.5 x 1,239.8 um, die 1,582.1 x 1,247.4 um
     - 1,472.2 x 1,160.5 um, die 1,481.8 x 1,168.0 um
   * - A_result
     - 150,102 um2
     - 150,102 um2
     - 150,102 um2
   * - growth g_top
     - 15 to 20%
     - 8.5% allowed, 8.5% measured to routing
     - 8.5% allowed
   * - spare share s_top
     -
     -
     - 1.0% allowed, 0.92% placed
   * - A_netlist_top (scan netlist)
     - about 367,000 um2
     - 452,074 um2
     - 452,611 um2
   * - spine height H_spine
     - about 300 um
     - 272.2 um
     - 298.6 um
   * - top die W_top x H_top
     - 2,575 x 2,300 um
     - 3,223.7 x 2,783.8 um (aspect 1.16)
     - 3,023.0 x 2,651.5 um (aspect 1.14)

Release 2.0 adds the spare cells' share s to the growth g in both formulas. The partition's netlist
is 2.2 times (release 1.0: 2.8 times) and the top's 1.3 times the plan's cell estimate, so both
outlines are larger than planned. The detector lanes' 17-entry windows and CFAR sums, capture and
the ingress FIFOs take most of the partition (section Release 2.0 area plan).

Both outlines lie between 1:1 and 1.6:1.

Partition
---------

In the R0 view:

- The south row holds the average and then the peak macro, mirrored (MX) so their pins face north,
  flush with the south edge.
- The north row holds the mask and then the snapshot macro from the west, pins facing south, with a
  free strip of about 200 um at the east end for the north pins.
- The logic band between the rows runs west to east in data-flow order. The FIFOs sit at the west
  edge, the power stage and the Welch loops over the south macros' pins, then the detector lanes,
  capture under the snapshot's pins, and the channel registers at the east end.
- Ingress ports, ``clk_rx`` and ``rst_rx_n`` are on the west edge. The read channels and
  ``clk_core`` are at the east end of the north edge, and the capture, configuration, event, scan and
  ``rst_core_n`` ports are on the north edge.
- Signals route on Metal1 to Metal5. The grid uses Metal5 and TopMetal1, with the supply pins on
  TopMetal1 and Metal5 straps across the SRAMs' Metal4 supply pins.

Top
---

The top is arranged as follows:

- Partition 0 is placed south-west in R0, 1 north-west in MX, 2 south-east in MY and 3 north-east in
  R180. Each partition's north edge faces the spine and its west edge faces the die edge. The
  channel between the west and east partitions is 25 um.
- The spine between the rows holds the result SRAM, the crossbar, the engines, the scheduler and
  the register file. The partitions' read channel and clock pins meet at the spine's centre, so the
  SRAM sits at the west end of the spine, just below the north partitions, with its pins facing
  south into a pin field that opens east to the engines. In the centre it blocked Metal1 to Metal4
  under the snapshot and configuration buses, and the spine overflowed in global routing.
- A 16 um margin on the west and east edges (17 um up to release 2.1) and a 13 um margin on the
  south edge hold port buffers and routing. The margins and the centre channel's mouth are kept free of logic. The south
  margin may grow by Metal3 pitches so that the south partitions' spine edge lies just above a
  global-routing cell boundary. The top's rows stop 2.5 um from every partition, so that their
  wells keep the 1.8 um that rule NW.b1 asks from the partitions' edge rows.
- Remotes 0 to 3 enter on the west edge and remotes 4 to 7 on the east edge. APB and ``irq`` use the
  south edge around the centre channel. Clocks, resets and scan ports are on the west and east edges
  at the spine.
- The centre channel has 52 Metal2 and 52 Metal4 tracks, 62 to 73 after global-route adjustment,
  too few for all 88 APB nets. The 54 control, address, write-data, ``clk_apb``, ``rst_apb_n`` and
  ``irq`` nets run up the channel. The 34 read-back nets (PRDATA, PREADY, PSLVERR) are split between
  the west and east margins, reached along the south margin. The global-route congestion map decides
  the final split.
- Signals route up to TopMetal1. TopMetal2 carries power only and feeds each partition's TopMetal1
  supply pins.
- Every partition input that the spine drives has a buffer beside its pin, and every top gate that
  a partition output drives has an antenna diode beside it. The partition's abstract gives the
  antenna checks too little of the gates behind its pins, and a long spine wire into one pin broke
  the Metal4 ratio in sign-off while the layout tool's check passed it.

Hold buffers stay below 10% of the standard-cell area at each level. The static IR drop limit of 3%
per rail is shared as 1.5% inside the partition and 1.5% at the top.

Partition port budgets
======================

Every partition output to the top is driven by a flop, and every input is registered before use.
The budgets below are the partition's own. Flat timing across both levels checks them in the top.

On the core side the partition keeps 3.0 ns of the cycle next to its registers at each end. Input
and output delays are therefore 7.1429 - 0.25 - 3.0 = 3.89 ns (max) and 0 ns (min) of ``clk_core``
at the partition's clock port (5.26 ns at the 117.5 MHz grade).

The ingress budgets are referenced to the chip's ``clk_rx`` port at each corner. The partition's
port delays count from the mean clock arrival at its own registers, which the chip's clock edge
reaches after the top's ``clk_rx`` trunk and the partition's own tree. The chip budget is 7.3 ns max
and 0 ns min, and the top adds at most 1.5 ns of wires and port buffers and may add none. Inputs
lose the register arrival and ``tready`` gains it:

- input delay max = 7.3 + 1.5 - arrival
- input delay min = -arrival
- ``tready`` output delay max = 7.3 + 1.5 + arrival
- ``tready`` output delay min = 0

.. list-table:: Ingress budgets at the partition's registers (ns)
   :header-rows: 1

   * - corner
     - register arrival
     - input max
     - input min
     - ``tready`` max
     - ``tready`` min
   * - slow
     - 2.5
     - 6.3
     - -2.5
     - 11.3
     - 0
   * - typical
     - 1.8
     - 7.0
     - -1.8
     - 10.6
     - 0
   * - fast
     - 1.3
     - 7.5
     - -1.3
     - 10.1
     - 0

The register arrivals are those of the placed top with the routed partition (run r14): the chip's
edge reaches the partitions' ingress registers 2.36 to 2.46 ns later at the slow corner and 1.23 to
1.29 ns later at the fast corner, rounded up, because a later arrival asks more hold padding inside
the partition and a shorter input budget. The typical figure lies between them. The plan assumed a
2.6 ns trunk and left out the partition's own tree. The first routed top (run r07) reached the
partitions' pins after 1.14 to 1.27 ns, and a top whose partition took only that trunk (run r10)
padded every ingress input in its side margins and overflowed there.

The negative input minimum means that the data can change up to the whole arrival ahead of the
registers' edge. The hold padding for it sits inside the partition on the ingress inputs, so a
partition that is clean alone is also clean in the top. The sign-off configuration holds each port
to one budget at every corner, so it takes the smallest input maximum (6.3 ns, slow) and the
smallest ``tready`` maximum (10.1 ns, fast). The flat timing of the top checks the real wire delays.

Scan
====

Every flop except the synchronizer stages is a scan flop. Each chain stays within one functional
clock domain, so in ``shift`` it runs on one balanced tree and needs no lockup latch. Synchronizer
stages are left out of the chains, and no chain ends on a synchronizer's first stage. The resets are
bypassed under ``scan_mode``. The flow stitches the chains, and the RTL ties the scan outputs to 0.

.. list-table::
   :header-rows: 1

   * - level
     - ``clk_core`` chains
     - ``clk_rx`` chains
     - ``clk_apb`` chains
   * - partition
     - 4 (``scan_in[3:0]``)
     - 2 (``scan_in[5:4]``)
     - none
   * - top, own flops
     - 6 (``scan_in[29:24]``)
     - none
     - 1 (``scan_in[30]``)

At the top, ``scan_in[6p+c]`` and ``scan_out[6p+c]`` connect chain c of partition p, 31 chains in
all.

Release 1.1 ECO
===============

Release 1.1 adds EVENT_SOURCE to the released top as a functional ECO. The partitions and every
target stay as they are. The RTL change is a patch of ``register_file``, and the bench change a
patch of the bench. Both are applied to a copy, so the release 1.0 sources still rebuild the 1.0
databases. The ECO runs on the routed and filled 1.0 database of the top.

Logic
-----

The patched RTL is synthesized with the script and settings of release 1.0. The patch is then
derived by comparing that netlist with the routed one. Both are simulated from the same random
values on their common boundary (ports, register, SRAM and partition outputs, with ``scan_en`` and
``scan_mode`` at 0), and every equality that the patch rests on is proved by an SMT solver.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - registers
     - count
     - change
   * - ``u_register_file.event_source[7:0]``
     - 8 added
     - scan flops on ``clk_core``, cleared by the register file's core reset
   * - ``u_register_file.access_read_data[7:0]``
     - 8 changed
     - next state reads EVENT_SOURCE at word 9
   * - ``u_register_file.access_error``
     - 1 changed
     - word 9 is mapped, so the source of PSLVERR changes
   * - every other register of the register file
     - 149
     - next state proved unchanged
   * - every other register and output of the top
     - 4,030
     - unchanged, from the same simulation values

The fan-in cones of the changed and added registers are copied from the new netlist, down to the
first nets whose functions the routed database already has. Gates of the old cones that then drive
nothing are removed. The read data above bit 7 keeps its cone, since word 9 reads 0 there as an
unmapped word did before. A dry run of the derivation on the 1.0 database gives the estimates below.

Layout
------

- Placement. The read-data flops lie in two groups along the spine, near x = 1,310 to 1,365 um
  (bits 1 to 4) and x = 1,870 to 1,960 um (bits 0 and 5 to 7), with the event samples at x = 1,455
  to 1,765 um. Each new flop starts on the read-data flop that reads it, so that the new flops of a
  group share a clock leaf. Each new gate starts at the centre of the cells that it connects to,
  with its register counted twice. Detailed placement legalizes them into free sites with every 1.0
  cell locked, from the first placement to the fill. Every 120 x 120 um window along the register
  file has more than 3,000 um2 of fill, against about 1,400 um2 of new cells in all, and the removed
  cells free more in the same rows.
- Clock. Every leaf next to the read-data flops already drives the fanout limit of 8, so each group
  of new flops gets a copy of its first read-data flop's leaf buffer, on the same parent net, at the
  centre of the group. That adds two clock buffers and one load on each of two parent nets.
- Scan. A new flop is stitched into the chain of the read-data flop that reads it, right after that
  flop, so no chain changes clock and none ends on a synchronizer. The chain lengths grow by 8 in
  all, and the chain report is written again for the scan shift simulation.
- Routing and repairs. Fill is removed first. The changed nets lose their wires and are routed again
  by incremental global routing and detailed routing. Setup, hold, slew, capacitance, fanout and
  antennas are repaired in both modes at both corners, first on the global routes and then on
  extracted wires. Every 1.0 cell and every unchanged net is marked dont_touch during the repairs, so
  they only size new cells and add buffers on changed nets, and no 1.0 cell is resized. Fill goes
  back after the last detailed route.

The derivation uses a fixed random seed, so a rebuild from a clean checkout derives the same patch.
The ECO's sign-off configuration includes the top's locked limits unchanged. Its frozen table starts
from the routed 1.0 top and keeps ports, pins, pin order, outline, placement and clock tree, with
the new flops, the two clock buffers and the removed gates as the only exceptions. Its goals are
the right-hand column below.

Estimates
---------

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - goal (twice the estimate)
   * - cells added (8 flops, 130 gates, 2 clock buffers, up to 10 repair cells)
     - 150
     - 300
   * - cells removed
     - 91
     - 182
   * - nets rerouted (about 310 changed nets and their neighbours)
     - 400
     - 800
   * - start cells moved
     - 0
     - 0
   * - start cells resized
     - 0
     - 0

Timing and hazards
------------------

- The new paths are ``clk_core`` register to register. The event samples reach the new flops across
  up to about 500 um of the spine, well inside the 8.51 ns period. The shortest new paths are the
  scan connections from a read-data flop to its new neighbour, which exist in ``shift``, and hold is
  repaired there as everywhere at both corners.
- The write data and the address of an access reach the register file from ``clk_core`` registers
  of the bridge's core side, which load the held payload on the synchronized request. The new flops
  are therefore no ends of a crossing, and the qualified crossings of the bridge are unchanged.
- The reply to the APB side is still launched from ``access_read_data`` and ``access_error``, which
  are held until the acknowledge falls.
- The new reset pins join the register file's reset net behind the core reset synchronizer.
  Recovery and removal are timed there like every other reset pin, and the added load is repaired
  for fanout and slew.
- Adding clock buffers on two parent nets moves the arrival of their sibling leaves. The flat
  clock checks measure skew and insertion over all flops and SRAM clock pins of both levels in both
  modes at every corner on the ECO top.
- ``rst_apb_n`` does not reset EVENT_SOURCE. A write-one-to-clear that the core side had taken
  before an APB reset is still done whole, as every taken access is. ``rst_core_n`` clears
  EVENT_SOURCE together with IRQ_STATUS. In ``shift`` the new flops are on the scan clock like every
  other core flop.

Release 2.0 area plan
=====================

Release 1.1 sized both outlines from the cell area at 56% utilization, and the partition set the
die. Release 2.0 takes area out of the partition without changing what any port sees, lays both
levels out again on smaller outlines, and adds spare cells. The function is release 1.1's, and the
bench is the release 1.1 bench.

Area by unit
------------

Registers are over half of the partition's cell area. Every register is a scan flop of 63.5 um2
(``sg13g2_sdfrbpq_1``), and the library has no flop without a reset, so leaving a reset off storage
saves no area. The table counts the scan netlist of run r31 by unit. Registers carry their unit's
name, and other cells go with the unit of the registers that they feed.

.. list-table:: Partition cell area by unit, scan netlist of run r31 (um2)
   :header-rows: 1

   * - unit
     - registers
     - register area
     - logic area
     - cell area
     - share
   * - bin arbiter
     - 113
     - 7,176
     - 3,560
     - 10,736
     - 1.3%
   * - ingress FIFOs
     - 2,756
     - 174,030
     - 86,496
     - 260,526
     - 32.3%
   * - power stage
     - 275
     - 17,425
     - 13,303
     - 30,729
     - 3.8%
   * - Welch update
     - 189
     - 11,977
     - 10,415
     - 22,392
     - 2.8%
   * - detector lanes
     - 3,140
     - 199,022
     - 154,021
     - 353,042
     - 43.8%
   * - snapshot capture and channels
     - 1,145
     - 72,712
     - 48,862
     - 121,574
     - 15.1%
   * - config slave, others, shared
     - 89
     - 5,518
     - 1,677
     - 7,195
     - 0.9%
   * - partition
     - 7,707
     - 487,860
     - 318,333
     - 806,192
     - 100%

The FIFOs and the detector lanes hold three quarters of the area, and their storage is flops. The
plan works on those two units and on synthesis, and leaves the others as they are.

Measures
--------

.. list-table:: Measures by unit
   :header-rows: 1
   :widths: 16 40 14 30

   * - unit
     - measure
     - estimate after
     - why no port sees a change
   * - ingress FIFOs
     - 24 entries in place of 32. Each entry row is loaded through its own integrated clock gate
       (``sg13g2_slgcp_1``), enabled when the row is written and always under ``scan_en``, so the
       storage flops lose their hold multiplexers. The pointers count modulo 48 and cross as a
       cyclic Gray code of 48 states.
     - 165,000 um2 (-95,000); 154,206 um2 synthesized
     - The worst burst needs 15.6 entries (section Ingress), so ``tready`` stays high through it
       and every beat keeps its cycle. Output data, ``head_valid`` and the stall event are those of
       release 1.1 whenever the fill stays below 24, which is all specified traffic. A unit bench
       compares the two FIFOs.
   * - detector lanes
     - The judge stages hold whole values in place of partial ones. J1 holds the 36-bit sum S, J2
       holds S and the 37-bit product a x n, and J3 holds only the compare result, so ``scale``
       still enters the arithmetic in the J2-to-J3 step. 245 flops a lane fewer.
     - 318,000 um2 (-35,000); 307,688 um2 synthesized
     - Same latency and outputs for every input sequence, proved by sequential equivalence with
       the release 1.1 lane.
   * - logic with slack
     - Synthesis settings for area on the partition, each kept only with 0.5 ns of synthesis
       slack left.
     - not kept, see below
     -

Synthesis for area was tried on the release 1.1 RTL, one setting at a time. Synthesis times its
netlist with ideal clocks and spends the slack that it finds on area, so the partition already came
out 1.06 ns short at synthesis (the layout's repairs close it to +1.083 ns). Every area setting
took more slack for a gain of at most 0.46%:

.. list-table:: Synthesis settings for area, partition, release 1.1 RTL
   :header-rows: 1

   * - setting
     - cell area, SRAMs included
     - worst slack at synthesis
   * - as released
     - 1,130,758 um2
     - -1.062 ns
   * - area as the mapping goal
     - 1,128,149 um2 (-0.23%)
     - -1.308 ns
   * - highest effort
     - 1,125,610 um2 (-0.46%)
     - -1.438 ns
   * - highest effort, area goal
     - 1,125,592 um2 (-0.46%)
     - -1.486 ns
   * - best of four seeds
     - 1,127,388 um2 (-0.30%)
     - -1.161 ns
   * - timed at 0.8 of the period, best of four seeds
     - 1,128,432 um2 (-0.21%)
     - +0.590 ns

The gains lie within the spread between seeds, so the synthesis settings stay as released.

Measures not kept
-----------------

- Running neighbour sums in the detector. To stay equal at the ports for every input, the sums must
  follow the tag rule, which compares tags modulo 4. A spectrum can be a single beat (TLAST on any
  bin is accepted), so a side of the window can hold entries of up to four spectra, and entries four
  tags back count again. Exact running sums then need a sum per tag value on each side, eight 35-bit
  accumulators a lane, 280 flops or about 17,800 um2, against about 25,000 um2 for the masked adds
  that they would replace, before their own adders and multiplexers. The small gain does not pay
  for a proof over the accumulators.
- One judge pipeline for both lanes. The lanes judge in the same cycle when a flush step of one
  meets a bin of the other, so a shared pipeline would have to queue one of them, and the capture
  point and ``capture_marker`` would move.
- Latch rows in the FIFOs. A latch (``sg13g2_dlhq_1``, 30.8 um2) would save about 33 um2 a bit, some
  65,000 um2 a partition, but the scan chains, the sign-off timing and the four-state checks of the
  flow have not been tried on latches. It is the next measure if a later release needs area.
- A shorter snapshot write queue. Port A of the snapshot is shared with read channel A, and the queue
  drains only when the top is not reading that channel, so its worst case depends on the top's
  reads. The queue keeps its 16 entries.
- Leaving the reset off storage. Every flop of the library has a reset, so this saves no area. The
  FIFO storage and the window payload already have none.

Outlines
--------

The outlines follow the formulas of section Utilization and outlines, with the spare cells (section
Spare cells) added to the netlist area. The scan netlist of the new RTL has 656,646 um2 of cells,
18.6% less than release 1.1's 806,787 um2. A first layout with release 1.1's growth allowance of
5% routed at 57.74%, above the 57% that keeps the gain in the cells and not in density, since the
new netlist grew by 8.3% to routing. The allowance is therefore 7.0%. With the spare cells' 1.4%
and the four macros of 435,091 um2, the partition core comes to 1,472.2 x 1,160.5 um (aspect 1.27),
a die of 1,481.8 x 1,168.0 um or 1.731 mm2, against the goal of 1.75 mm2. The south macro row
(1,128.1 um) and the north row with its pin strip (1,162.3 um) still fit the width.

The top's width follows from two partitions, the channel and the margins, 3,023.0 um, and its
height from the spine that its own cells, its spare cells and the result SRAM need at 56%, 298.6 um.
The die is 3,023.0 x 2,651.5 um or 8.015 mm2 (aspect 1.14), against the goal of 8.1 mm2. Both levels
route at 56.0 to 57.0%.

Spare cells
-----------

Both levels hold spare cells for metal-only ECOs. They are laid out in groups, one group to each
tile of a grid over the core, at the free rows nearest the tile's centre. Tiles that fall on
macros, their halos, the top's margins or the centre channel's mouth hold no group. A group is two
rows of 31.20 um (7.56 um tall, 230.4 um2) and holds 18 cells:

.. list-table:: Spare group
   :header-rows: 1

   * - cells
     - masters
     - count
   * - gates
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_and2_1``, ``sg13g2_or2_1``,
       ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 2, 2, 1, 1, 1, 1
   * - inverting and non-inverting buffer
     - ``sg13g2_inv_2``, ``sg13g2_buf_2``
     - 1, 1
   * - multiplexer
     - ``sg13g2_mux2_1``
     - 1
   * - scan flop
     - ``sg13g2_sdfrbpq_1``
     - 1
   * - clock gate
     - ``sg13g2_slgcp_1``
     - 1
   * - ties
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 4, 1

Every input is tied: data, selects, clocks, scan enable and scan input low, the flop's reset
inactive high. A tie drives at most 8 inputs, the fanout limit of the constraints, hence four
tie-low cells. Outputs are left open. The cells are named ``spare_x<column>y<row>_<kind>_<n>``
and their tie nets ``spare_x<column>y<row>_tie_lo_<n>`` and ``..._tie_hi_0``, so that an ECO
script finds them by name and place. They go in right after the floorplan, before the power grid
and placement, with a FIRM placement status and dont_touch on cells and nets, so that placement
works around them and no repair sizes, moves or removes them. The spare flops stay out of the scan
chains and the spare clock inputs out of the clock trees. An ECO that uses a spare must clear its
dont_touch marks first.

.. list-table:: Spare cells by level
   :header-rows: 1

   * - level
     - tile pitch
     - groups
     - cells
     - area
   * - partition
     - 200 x 200 um
     - 33 (9 of 42 tiles on macros or halos)
     - 594
     - 7,604 um2
   * - top
     - 300 x 136 um, two tile rows over the spine
     - 18 (2 of 20 tiles on the result SRAM)
     - 324
     - 4,148 um2

The spare cells count in the utilization, and the outline formulas add them to the scan netlist's
area as a share of it (1.4% at the partition and 1.0% at the top, measured on the first outlines;
the groups of the final outlines come to 1.16% and 0.92%). The spare check compares the spares of the floorplan
with those of the final database and fails on a missing cell, an input off its group's tie, a used
output, a spare that moved, was resized or lost its marks, or an added one.

Release 3.0 timing plan
=======================

Release 3.0 is the 140 MHz speed grade of release 2.1. ``clk_core`` runs at 7.1429 ns at both
levels in every mode and corner, with the function, the ports and every other target of release
2.1. The part also runs at the 117.5 MHz of the earlier grades.

What fails at 7.14 ns
---------------------

We timed the routed layouts of release 2.1 at 7.1429 ns (run r42) and laid out the release 2.1 RTL
again at the new period with the unchanged flow (run r43). At the slow corner in ``func`` the only
class of failing endpoints inside the partition is the SRAM read, register right after the macro
output:

.. list-table:: Worst slack by class, partition laid out at 7.14 ns with the 2.1 flow (run r43, flow estimate, slow)
   :header-rows: 1

   * - class
     - endpoints under 0 ns
     - worst (ns)
   * - SRAM read, ``u_snapshot`` to the channel registers
     - 64
     - -0.259
   * - SRAM read, ``u_average`` to ``u_welch.average``
     - 32
     - -0.236
   * - SRAM read, ``u_peak`` to ``u_welch.peak``
     - 16
     - -0.061
   * - SRAM read, ``u_mask`` to ``u_welch.mask``
     - 0
     - +0.098
   * - detector judge (``counted`` to ``j1_sum``)
     - 0
     - +0.205
   * - Welch average loop (``u_welch.average`` to ``u_average`` ``B_DIN``)
     - 0
     - +0.808
   * - peak write data (``u_power.stage3_power`` to ``u_peak`` ``B_DIN``)
     - 0
     - +0.376

The read path is the macro's clock-to-output of 6.6 ns, 6.9 ns with the late derate, plus the
0.30 ns setup of the scan flop and 0.25 ns of uncertainty, against 7.14 ns. On balanced clocks it
cannot be met. At the top the result SRAM's read (+0.014 ns), the engines' four-term sum
(-0.087 ns) and the scan ports in ``func`` (-0.229 ns, from a partition's chain end across the top
to the die edge) were the tight classes.

Plan
----

- No pipeline stage is added. The logic classes above keep positive slack at the new period, so
  the RTL, the latencies at every port and the 28-pair job's 3,821 cycles are those of release
  2.1.
- Every SRAM clock pin that reads is clocked early, by the offsets of the offset table (Clocking,
  Scheduled offsets). The write ports of ``u_average`` and ``u_peak`` stay balanced, since the
  Welch loops and the peak write data end there. The read ports' own inputs (address and enables
  from the arbiter and the power stage, the capture queue at ``u_snapshot`` port A, the
  configuration bus at ``u_mask``) had 2.7 to 4.6 ns of slack on the balanced 2.1 trees (run r42),
  so the 0.6 to 0.9 ns that the routed offsets take from them leaves them well positive (worst
  +1.886 ns at ``u_snapshot`` port A, run r45).
- ``core_active``, the one-flop synchronizer of the rx reset's assertion in each ingress FIFO,
  would keep only about 2.0 ns of the shorter period to resolve. Its paths are bounded to 3.8 ns,
  so at least 3.3 ns stay for resolution (section Reset of one domain alone).
- The scan legs of the top line up the latest sink of each tree in ``shift``, since the early
  SRAM read clocks now set the early end of the core tree's window. ``clk_rx`` then reaches the
  partitions up to 0.35 ns after ``clk_core`` in ``shift``, so the first stages of the
  partition's synchronizers keep 0.45 ns of hold uncertainty there, and the 1.20 ns of setup
  uncertainty of ``scan_clk``.
- The top's raw resets keep the 8.5106 ns bound of the 117.5 MHz grade. It only keeps the reset
  wires short, since the resets' own timing is the partitions' 3.0 ns and the minimum lengths.
- The partition's root buffer sits at its ``clk_core`` pin, about a millimetre from the south SRAMs.
  Two buffers of trunk delay behind the root buffer, which every sink sees, let the early pins tap
  the root buffer's net. That adds about 0.2 ns to the partition's balanced arrival, within the
  1.7 ns of the clock plan.
- An early clock pin is hung on two buffers, the first beside its tap's driver and the second at
  the pin, so the long wire between them leaves the macro a clock slew well inside 150 ps.
- Synthesis runs at high effort, which meets the engines' sum stage.
- The top's scan ports keep a third of each period in ``func`` (our own budget), where half had
  left 3.3 ns for a chain end to cross the top.
- The partition's core-side port budgets follow the period: 7.1429 - 0.25 - 3.0 = 3.89 ns outside,
  3.0 ns inside at each end.
- Floorplan, pins and the power grid are those of release 2.1. The outlines follow the same
  formulas from the new netlists, with the top's side margins at 16 um (Floorplan).

Synchronizers at 140 MHz
------------------------

A two-flop synchronizer in ``clk_core`` leaves its first stage a period less the flop's
clock-to-output and the second stage's setup, about 6.5 ns at the slow corner, against about
7.9 ns at 117.5 MHz. At a resolution time constant of 0.15 ns that is a factor of exp(9) less
margin than before, and still far beyond the life of the part for pointer and handshake
crossings. ``core_active``, the one-flop synchronizer of the rx reset's assertion in each ingress
FIFO, keeps at least 3.3 ns of resolution at both corners, which its 3.8 ns bound gives and the
project's clear-arc check measures (section Reset of one domain alone).

Costs
-----

- Cycles: none. The job takes 3,821 cycles, 27.3 us at 140 MHz against 32.5 us at 117.5 MHz.
- Area: the offset and trunk buffers (a few cells), and what timing repair adds at the shorter
  period. The run record gives the figures.
- Hold: an early SRAM clock eases hold at the macro inputs and moves the read data earlier against
  the capture register, whose hold margin is the macro's 2.4 ns clock-to-output at the fast corner.

Release 3.1 power plan
======================

Release 3.1 is the power recovery of the 140 MHz grade. The function, the ports, the latencies at
the ports, the clocks and every target of release 3.0 stay as they are. The workload power, that
of the bench's ``test=workload`` run on the routed netlist in ``func`` at the typical corner, must
fall by at least 15% at each level: at most 37.5 mW for the partition and 169.2 mW for the top with
its four partitions. The top's own share must fall by 15% as well.

Where the power goes
--------------------

The tables break down the workload power of release 3.0 (run r50) by sign-off's groups and by
unit. ``flow/check/power_units.py`` sums sign-off's power of each instance by its name. Only
registers keep their unit's name in the flat netlist, so the logic and buffers that the synthesis
and the flow named go to one row. The clock tree row holds the tree's buffers.

.. list-table:: Workload power of release 3.0 by group (run r50, typical corner, mW)
   :header-rows: 1

   * - level
     - total
     - clock
     - registers
     - logic
     - SRAM
   * - partition
     - 44.17
     - 8.38
     - 27.53
     - 3.15
     - 5.12
   * - top, own
     - 22.41
     - 5.50
     - 16.30
     - 0.59
     - 0.02

.. list-table:: Workload power of release 3.0 by unit (run r50, mW)
   :header-rows: 1

   * - partition unit
     - mW
     - registers
     - top unit
     - mW
     - registers
   * - detector lanes
     - 15.11
     - 2,650
     - engines and read sequencers
     - 5.81
     - 1,064
   * - clock tree
     - 8.32
     -
     - clock tree
     - 5.49
     -
   * - snapshot capture
     - 5.15
     - 951
     - crossbar
     - 3.85
     - 712
   * - logic and buffers
     - 3.17
     -
     - pair scheduler and merge
     - 2.56
     - 469
   * - SRAM average, peak, mask
     - 2.82, 1.56, 0.71
     -
     - configuration master
     - 1.05
     - 185
   * - ingress FIFOs
     - 1.95
     - 2,100
     - result writer
     - 0.93
     - 176
   * - power stage, Welch update
     - 1.84, 1.19
     - 464
     - register file
     - 0.90
     - 166
   * - snapshot channels
     - 1.06
     - 194
     - logic and buffers
     - 0.59
     -
   * - arbiter, configuration
     - 0.72, 0.45
     - 194
     - APB slave, bridge, capture control
     - 0.84
     - 206
   * - snapshot SRAM
     - 0.02
     -
     - flag table
     - 0.16
     - 1,179

Three facts follow from the tables:

- A register that is clocked and holds its value takes about 5.5 uW at 140 MHz, nearly all of it
  the clock pin's internal power. A register behind a closed gate takes about 0.6 uW, as the
  FIFO rows and the flag table show. Registers are 62% of the partition and 73% of the top's own
  power, and 70% of the partition's registers are clocked in every cycle.
- Most of those registers hold. At the workload's bin rate a lane's window shifts in about 28% of
  cycles, the capture queue and bin lists load only while a capture runs, the snapshot channels
  carry a request in 3% of cycles, and the engines, crossbar and merge work only during a job,
  3,821 of the workload's 61,000 core cycles.
- An SRAM costs power per access, not per clock. In the workload each bin reads the average, the
  peak and the mask and writes the average and the peak, 50% of core cycles carry a bin, and each
  bin costs about 40 pJ in the average macro, 22 pJ in the peak macro and 10 pJ in the mask.
  Every access but the peak write is needed by the function, since the peak word changes only
  when the new code is higher.

.. list-table:: SRAM accesses per bin in the workload (run r50)
   :header-rows: 1

   * - port
     - accesses per bin
     - needed by the function
   * - ``u_average`` A read, B write
     - 1, 1
     - 1, 1
   * - ``u_peak`` A read, B write
     - 1, 1
     - 1, only for a higher code or in a restart spectrum
   * - ``u_mask`` read
     - 1
     - 1
   * - ``u_snapshot`` A write, A and B read
     - capture and job only
     - the same
   * - ``u_result`` (top)
     - job and APB reads only
     - the same

Measures
--------

Each measure answers a row of the tables. The savings are estimates from the per-register figures
above. The run record measures them.

.. list-table:: Power measures of release 3.1
   :header-rows: 1

   * - measure
     - cause it answers
     - estimated saving
     - cost
   * - clock gates on each detector lane's window and neighbour flags (enable: the shift)
     - 2,040 window registers clocked in every cycle, shifting in 28%
     - partition 6 to 7 mW
     - two gates, the hold multiplexers go; the gates' enables need setup about 1.2 ns ahead of
       the flops, since each gate drives a subtree
   * - clock gates on the capture queue's rows and the bin lists (enable: the row's write; an
       arm, clear or append)
     - 912 registers that load only during a capture
     - partition about 4.5 mW
     - eighteen gates; the rows' multiplexers go, the lists keep their slot decode
   * - clock gates on each snapshot channel's stages (enable: the stage's request)
     - 188 registers that load a request in 3% of cycles
     - partition about 0.9 mW
     - eight gates
   * - the peak word written only for a higher code or in a restart spectrum
     - a peak write for every bin
     - partition about 0.7 mW
     - the compare now also drives the macro's write enable; the arbiter's hold of a repeated
       bin is unchanged
   * - clock gates on the engines' pipelines, the crossbar, the pair merge and the read
       sequencers (enable: the stage's valid or the unit's work)
     - about 2,000 job registers clocked while no job runs
     - top 6 to 8 mW
     - gates at each stage; a start, abort or load must open them
   * - clock gates on registers of the configuration master, register file and result writer
       that load only on an access
     - about 400 registers clocked in every cycle
     - top about 1.5 mW
     - a few gates
   * - the clock tree's leaf buffers behind the gates
     - 8.3 and 5.5 mW of tree, most of it in the leaves
     - follows the gates: a leaf behind a closed gate is still
     - none

The estimate comes to about 13 mW less in the partition (44.2 to about 31 mW) and about 8 mW less
at the top's own share (22.4 to about 14 mW), 30 and 37% against the 15% goal.

Clock gates on the judge stages J1 to J4 were tried and not kept (run r51, 2.3 mW). Their data
would hold between steps, but a reset that comes right after a shift leaves them stale, so the
capture point's data then differ from release 1.1 in cycles without a valid judgement. No
partition port shows that, since capture reads the capture point only when it is valid, but the
lane would then match its release 1.1 RTL only on masked outputs, and the goal is met without
them.

Rules for the gates
-------------------

- Every gate is the kit's latch-based gate with a test enable (``sg13g2_slgcp_1``), behind the
  ``clock_gate`` wrapper. Its test enable is ``scan_en``, so every gate is open in ``shift`` and the
  chains shift through gated registers as through the others.
- A gate opens for every cycle in which any register behind it may change: its enable covers
  every load, clear and restart of those registers, and a register with an asynchronous reset
  keeps it behind the gate.
- No synchronizer stage and no register that another clock domain samples is gated, other than
  the FIFO rows, which are gated since release 1.0. At the top this keeps the register file's
  ``access_read_data`` and ``access_error``, which ``clk_apb`` samples, on the free clock.
- Only data is gated. Valid, step and handshake bits stay on the free clock, since a gate that
  follows a stage's valid would hold that valid high after its last load (an engine's
  ``issue_valid`` after the last spectrum, ``result_valid`` when ``result_taken`` comes a cycle
  after the last sum) and the job would never end.
- A gate's enable comes from registers through a few gates, since the gate sits high on the tree.
- The clock tree balances gated and free sinks alike within the skew limit, and the scheduled
  offsets of the SRAM clock pins stay as planned.

Saving that rests on the data
-----------------------------

- The window, judge-stage, capture and channel gates follow the bin rate and the traffic of
  captures and jobs, not the data values. In service both remotes at 51.2 M bins/s shift a window in
  about 38% of cycles, against 28% in the workload, whose bins come at 69% of that rate, so the
  window gates save somewhat less in service (about 6 mW in place of 7).
- The top's gates follow the job rate. A job every 27 us would keep the engines' gates open, but
  captures take 16 spectra (about 80 us) between jobs, so the engines stay idle at least two thirds
  of the time in service.
- The peak write rests on the data. In the workload every spectrum repeats, so after the first no
  peak word rises. In service a bin's peak rises ever more rarely after a restart, so the saving
  holds within a few spectra of each restart, and a restart spectrum writes every bin as before.
- No measure skips an average write, whose value changes with the dither in every spectrum.

Test and timing
---------------

- Capture mode: with ``scan_en`` low the gates follow their functional enables, so test
  generation must model each gate's latch and its enable cone (integration notes).
- Equivalence of the gated netlists with the RTL is part of sign-off and of the project's own
  proof. The unit proof of the detector lane against release 1.1 models each gate as an enable on
  its registers.
- Mutants inside an enable that no port would show are handled by sign-off's own proof of no
  effect. Any survivor is listed.
- The top's timing repair, global and detailed routing and fill read the kit's cell Liberty
  revision 0.1.4, which is slower than the platform's revision 0.1.3 that sign-off reads, since the
  engines' product stage behind the crossbar's gated operands kept only +0.27 ns flat with 0.1.3
  and missed with 0.1.4 (run r58).
- A gate whose enable opens too often costs only power, which no port shows. ``make power-gates``
  therefore holds each gate's open rate in the workload, from sign-off's power run, to a limit:
  40% for the detector windows, 2% for the capture queue's rows and lists and 10% for the
  snapshot channels, and it gives the peak macro's writes per bin.
