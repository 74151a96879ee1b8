Reacher-MUD interface
=====================

Reacher-MUD takes four sub-band sample streams from the channelizer and a stream of channel
estimates, and gives soft symbols of two users per sub-band to the burst decoder. Software programs
it through an AXI4-Lite port. Every port except the AXI4-Lite group belongs to the core clock
``clk``. The AXI4-Lite group belongs to the register clock ``clk_reg``, which is ``clk`` divided by
two inside the design, and the host sees it through the enable ``s_axi_phase``. Both clocks are
described in the Reacher-MUD specification, Clocks.

All inputs are sampled at rising edges of ``clk``, and every output comes from a register. On the
valid/ready channels a transfer takes place at each rising edge at which valid and ready are both
high. The design's ready outputs never depend on the valid input of the same cycle, and the design
keeps an output valid high, with its data unchanged, until the transfer.

Top ports
---------

The ports are listed in pin order, west to east along the south edge.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``sb0_i``, ``sb0_q``
     - in
     - 12
     - Sub-band 0 sample, two's complement
   * - ``sb0_valid``
     - in
     - 1
     - Sample present
   * - ``sb0_block``
     - in
     - 1
     - The sample is the first of a block
   * - ``sb1_*``, ``sb2_*``, ``sb3_*``
     - in
     - 26
     - Sub-bands 1 to 3, same fields as sub-band 0
   * - ``ce_data``
     - in
     - 64
     - Estimate entry, h0 in bits 31:0 and h1 in bits 63:32
   * - ``ce_last``
     - in
     - 1
     - Last entry of an estimate set
   * - ``ce_valid``
     - in
     - 1
     - Entry present
   * - ``ce_ready``
     - out
     - 1
     - The design takes an entry
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low
   * - ``so_data``
     - out
     - 48
     - Soft-symbol pair: user 0 I in 11:0, user 0 Q in 23:12, user 1 I in 35:24, user 1 Q in 47:36
   * - ``so_band``
     - out
     - 2
     - Sub-band of the pair
   * - ``so_last``
     - out
     - 1
     - Last pair of a block
   * - ``so_valid``
     - out
     - 1
     - Pair present
   * - ``so_ready``
     - in
     - 1
     - The decoder takes a pair
   * - ``s_axi_awaddr``
     - in
     - 12
     - Write address (byte address)
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1
     - Write address handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - Write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - Write strobes
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1
     - Write data handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - Write response
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1
     - Write response handshake
   * - ``s_axi_araddr``
     - in
     - 12
     - Read address (byte address)
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1
     - Read address handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - Read data
   * - ``s_axi_rresp``
     - out
     - 2
     - Read response
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1
     - Read data handshake
   * - ``s_axi_aresetn``
     - in
     - 1
     - Register-domain reset, active low
   * - ``s_axi_phase``
     - out
     - 1
     - High in the ``clk`` cycle that ends with a rising edge of ``clk_reg``
   * - ``test_mode``
     - in
     - 1
     - Test mode (0 in functional use)
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable (0 in functional use)
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs

A complex value on the estimate input is 32 bits, I in the low half and Q in the high half, each a
16-bit two's complement number in Q3.12 (Datapath arithmetic, Weight engine). Soft symbols are 12-bit
two's complement numbers.

Sample streams
--------------

Each stream carries 12.8 Msample/s, one sample every nine ``clk`` cycles. ``sbN_valid`` is high for
exactly one cycle in every nine, and the four streams have their valid cycles together. A block is
256 samples, and ``sbN_block`` is high with the first sample of each block (it is read only when
``sbN_valid`` is high). The markers of the four streams coincide, and the sample counter follows
the markers of sub-band 0. The streams have no ready signal, so the source is never held off.

The design ignores every sample from a core reset up to the first sub-band 0 marker after it. A
partition then ignores its samples until its first burst starts (see Plan entries), and from then on
it processes every block.

Channel estimates
-----------------

An estimate set is 256 entries and holds the channel of one partition's next burst for both users.
Entry 2k holds bin k and entry 2k+1 holds bin k+128 (k from 0 to 127), with h0 (user 0) in bits 31:0
and h1 (user 1) in bits 63:32. ``ce_last`` is high on entry 255 and nowhere else. The source may leave
gaps between entries (``ce_valid`` low) at any point.

Sets arrive in plan order. Set i belongs to the i-th plan entry fetched since the last ARM, counting
entries that are later skipped as stale or rejected as plan errors. The set of a skipped or rejected
entry is taken in full, through its ``ce_last``, and discarded. If two entries for one partition fire
on one boundary, the first of them in plan order supplies the weights and the set of the second is
discarded.

A set whose ``ce_last`` comes before entry 255, or does not come with entry 255, is a framing error.
With an early ``ce_last`` the set ends there. With a missing one the set ends at the next
``ce_last``, and every entry up to it is dropped. Either way the set is discarded, counted in
``SETS`` and flagged in ``STATUS.ce_framing_error``, and it still takes its place in the plan order.
The source must restart on a set boundary.

A set whose burst has already started when its first entry is taken passes through. The engine
converts its entries as they arrive and sends W and B to the partition in one pass, taking at most
one entry every three cycles on average (two in each six-cycle slot). Such a set needs no half of
the estimate memory.

``ce_ready`` is low only in the cases below.

* The core is in reset, or the design is disarmed.
* The plan entry of the next set has not been fetched yet.
* Both halves of the estimate memory are busy and the next set's burst has not started, so the set
  would need a half. The set of an entry resolved without a burst start of its own (skipped,
  rejected, or the second of two for one partition on one boundary) needs none.
* The next set would pass through, and it waits behind a conversion or a late job, behind an
  earlier pass-through that is still in the engine's pair pipeline, or behind a half that still
  holds a set of the same partition.
* A set is passing through, and its queue of four entries would be full, counting the entries that
  ``ce_ready`` has already allowed.
* No set is passing through, and a memory job reads the estimate memory or writes W back into it.
  ``ce_ready`` is then low in every second cycle, so that a set being loaded shares the memory's
  single port with the job.

If one of these cases arises after ``ce_ready`` has allowed a set's first entry, the engine holds
that entry, and ``ce_ready`` stays low until the set can start.

The plan and the source keep three rules, and the frame in Reacher-MUD specification, Weight
engine, is derived under them:

* A burst lasts at least two blocks.
* Each set is ready at the source from two block periods before its burst starts. From then on the
  source raises ``ce_valid`` for the set's first entry no later than three cycles after the last
  entry of the set before it was taken.
* While ``ce_ready`` is high the source offers entries at a mean of at least one every three cycles,
  counted over each set. From the cycle that transfers a set's first entry to the cycle that
  transfers its last entry, both included, ``ce_ready`` is high in at most 768 cycles, with the gaps
  on ``ce_valid`` counted in. A source that offers each entry three cycles after the one before it
  was taken, and holds it until ``ce_ready`` takes it, keeps this rule with at most 766 such cycles.

Under these rules no partition counts a wait in ``WAITS``. At exactly one entry every three cycles
the last W group of the ordinary MF-TDMA frame, in which all four partitions change burst on one
marker, is in place 896 cycles before its deadline at a boundary behind an old burst.

A source slower than one entry every three cycles, or a plan or source that breaks another rule, is
outside this contract. The weights of two sets still never mix. With a slow source each frame's
weights are in place later than the last frame's, by about 330 cycles a frame at one entry every
four cycles (Reacher-MUD specification, Weight engine, gives the measured spacings). Once a burst's
first block reaches a bin pair whose new weights are not written yet, it waits and counts in the
partition's ``WAITS`` register. A block that waits past its period is dropped, counted in ``DROPS``
and replaced by its closing pair (see Soft-symbol output). Because the engine holds an entry until
its set is finished, a late set can also keep a later entry from being fetched until its boundary
has passed. That entry is then skipped as stale and sets ``STATUS.stale_skip`` (see Plan entries),
and its partition's burst keeps the old weights.

When the set of an entry that fires is not whole, because of a framing error or a DISARM, the engine
sends zero words in its place, and every burst start still gets exactly one set. A set that was
loaded into a half is replaced by a whole set of zero words. A set that was passing through has
already sent part of its words, and the engine sends every word not yet sent as zero, the gains word
included, so the partition receives 512 W and 256 B words for that burst. Either way the set counts
as discarded, the partition's bit of ``STATUS.zero_weights`` is set, and the burst that takes those
words has invalid weights. The partition's next burst gets its own set as usual.

Soft-symbol output
------------------

A block of 256 samples gives 128 pairs, one for each symbol n from 0 to 127, each holding the soft
symbol n of both users. The pairs of one block come out in order of n, and ``so_last`` is high on
the last pair. ``so_band`` names the sub-band. When several partitions have a pair ready, the
output takes them in turn, round robin, one pair at a time.

The decoder may hold ``so_ready`` low. The four partitions give 512 pairs in each block period, so
``so_ready`` must be high at least 22% of the time on average. Beyond that, ``so_ready`` may be low
in at most 350 cycles in total from cycle 1,964 after the sub-band 0 marker that follows a block's
last sample (cycle 0, at the top's pins) up to that block's pair with ``so_last``. No readout starts
later than cycle 1,964 unless its block waited for weights, and both figures are derived in
Reacher-MUD specification, Partition processing. Earlier cycles with ``so_ready`` low do not
count. The allowance of a block holds when ``so_ready`` kept the allowance of the block before it
on that sub-band. After a stall that broke it, the partition first sends what it still holds of
the earlier blocks, so the block read next may be cut as well.

A partition never sends samples of a later block as symbols. Two cases end a block early, and each
still ends with one pair with ``so_last`` high:

* A block whose processing has not finished when its buffer starts to be refilled is dropped. In its
  place the partition sends one closing pair, with ``so_data`` zero and ``so_last`` high, counts it
  in ``DROPS`` and sets ``STATUS.dropped``.
* If a stall lets the refill catch up with the readout, the rest of the block is dropped. The
  partition sends one pair with ``so_data`` zero and ``so_last`` high in place of the rest, counts
  it in ``OVERRUNS`` and sets ``STATUS.overrun``. The block then has fewer than 128 pairs, and it
  still counts as one block.

However long ``so_ready`` stays low, every block whose readout the refill overtakes ends this way,
with one closing pair and one count in ``OVERRUNS``. A long stall overtakes several blocks in a row.
The partition owes their closing pairs and sends them in block order, ahead of the next block's
pairs. Its count of owed pairs saturates at 65,535, which covers a stall of over 65,000 block
periods (1.3 s).

AXI4-Lite
---------

The port is an AXI4-Lite slave with a 12-bit byte address and 32-bit data, on ``clk_reg``. The host
runs on ``clk`` and uses ``s_axi_phase`` as its clock enable. The design changes its AXI outputs only
at rising edges of ``clk_reg``, which are the ``clk`` edges that end a cycle with ``s_axi_phase``
high, and the host must change its own outputs only at those edges too. Handshakes take place at
those edges. Address bits 1:0 are ignored.

The port takes at most one write and one read at a time, and the read and write channels work side
by side. A write is taken when ``s_axi_awvalid`` and ``s_axi_wvalid`` are both high, and
``s_axi_awready`` and ``s_axi_wready`` then rise together for one ``clk_reg`` cycle. The port takes
no further write until the host has taken the response. A read works the same way with
``s_axi_arready``. There is no ``AWPROT`` or ``ARPROT``.

``s_axi_bvalid`` or ``s_axi_rvalid`` rises at the earliest at the ``clk_reg`` edge after the one
that takes the address. It rises at that edge for a register of the register domain or an unmapped
address, and within 11 ``clk_reg`` edges for the core domain, including the wait behind a
core-domain access of the other channel. The response codes are OKAY (``2'b00``) and SLVERR
(``2'b10``).

An access to the core domain ends with SLVERR, and a read of it returns zero, while either crossing
block is raised (see Resets at the ports). For a core reset the block covers the time that the core
is in reset plus two ``clk`` cycles on each side. The block of a register reset counts too, which
matters at its start and end and for a pulse too short to reset the register domain. Every other
access ends with OKAY, during a crossing block too. This includes accesses to unmapped addresses,
which read as zero and ignore writes.

A write changes a register only when all four bits of ``s_axi_wstrb`` are set. Otherwise it is
ignored and answered OKAY, unless it is a core-domain access during a crossing block, which ends
with SLVERR as above. A read returns zero in every bit that the register map does not define.

Accesses to the core domain are carried out one at a time, in the order in which they were taken.
When a read and a write are taken in the same ``clk_reg`` cycle, the read is carried out first and
returns the value from before the write. A read taken after a write returns the written value.

Registers
---------

Addresses are byte addresses. In the domain column, R marks a register of the register domain and C
one of the core domain.

.. list-table::
   :header-rows: 1
   :widths: 14 12 5 12 57

   * - Address
     - Name
     - Dom
     - Access
     - Fields and reset value
   * - 0x000
     - ``ID``
     - R
     - RO
     - 0x4D55_4431
   * - 0x004
     - ``CTRL``
     - C
     - WO
     - [0] ARM, [1] DISARM. Reads as zero.
   * - 0x008
     - ``STATUS``
     - C
     - RO, W1C
     - [0] armed (RO), [1] plan_error, [2] stale_skip, [3] ce_framing_error (1 to 3 W1C),
       [4] wgt_addr_error (reads 0), [11:8] zero_weights, one bit a partition (W1C). Reset 0.
   * - 0x00C
     - ``COUNTER``
     - C
     - RO
     - [23:0] sample counter. Reset 0xFF_FF00.
   * - 0x010
     - ``PLAN_PTR``
     - C
     - RO
     - [7:0] fetch index, [15:8] entries resolved (mod 256). Reset 0.
   * - 0x014
     - ``SETS``
     - C
     - RO
     - [7:0] sets taken whole, [15:8] sets discarded (both mod 256). Reset 0.
   * - 0x018
     - ``WLAST01``
     - C
     - RO
     - [11:0] weight lead of partition 0, [27:16] of partition 1. Reset 0.
   * - 0x01C
     - ``WLAST23``
     - C
     - RO
     - [11:0] weight lead of partition 2, [27:16] of partition 3. Reset 0.
   * - 0x020 + 4p
     - ``NOISE0`` to ``NOISE3``
     - R
     - RW
     - [15:0] noise variance s2 of partition p, 1.0 = 4096. Reset 0x0100.
   * - 0x400 + 4i
     - ``PLAN[i]``
     - C
     - RW
     - Plan entry i, i from 0 to 255 (see Plan entries). Reads back all 32 bits as written. Not
       reset.
   * - 0x800 + 0x40p + 4a
     - ``PART[p][a]``
     - C
     - RW, RO
     - Register a (0 to 15) of partition p, data in [7:0] (see Partition registers)

Every other address is unmapped.

Writing 1 to ARM arms the scheduler and the weight engine. The scheduler restarts its fetch at entry
0, and ``PLAN_PTR`` and ``SETS`` restart from zero. ARM while already armed has no effect. Writing 1
to DISARM disarms both and does not clear ``PLAN_PTR`` or ``SETS``. Entries that have already
fired still start their bursts at the next marker, and the engine still sends their weights in full.
Nothing else fires after the write, and both sides drop their queues of other entries.

A DISARM cuts a set whose last entry the engine has not taken by the time the DISARM takes effect
(see Where requests meet) if the engine has begun the set or its entry has fired. These are the set
whose entries the engine is taking, a set whose first entry the engine holds, and the set of each
fired entry that the engine has not begun, other than the second of two entries for one partition on
one boundary, whose set is treated as that of an entry that has not fired. ``SETS[15:8]`` counts each
cut set once, at the DISARM.
The engine sends zero words in place of a cut set whose entry has fired, and it completes a cut set
that is passing through with zero words for the words not yet sent. The set of an entry that has not
fired, of which the engine has taken no entry, is dropped without a count. A set that was received
in full before the DISARM is still sent, or passes through unchanged, if its entry has fired, and is
discarded otherwise. ``ce_ready`` stays low until the next ARM, and the source must then restart on
a set boundary. A write with both bits set disarms.

Software writes ARM no sooner than three block periods (6,912 cycles) after DISARM. The wait covers
the next marker and the sending of every set still owed to a fired entry, which Reacher-MUD
specification, Weight engine, bounds at about 6,330 cycles. An earlier ARM is outside the contract.
After it an entry fetched again can fire on a boundary whose set is still owed, and the partitions
concerned may then take a surplus set and stay one set off on every later burst. Only a core reset
brings them back.

The ``STATUS`` bits 1 to 3 and 8 to 11 are sticky and are cleared by writing 1. An event in the same
cycle as the clearing write leaves the bit set. plan_error is set when a fetched entry is rejected,
stale_skip when an entry is skipped as stale, and ce_framing_error at a framing error of an estimate
set. Bit 4 (wgt_addr_error) reads as zero, because the engine never sends a weight word with an
address from 768 to 1023. Bit 8 + p (zero_weights) is set when the engine sends zero words to
partition p in place of all or part of a set, which happens when an entry for p fires and its set is
not whole because of a framing error or a DISARM. The burst of partition p that takes those words
has invalid weights.

``COUNTER`` holds the sample counter described under Plan entries. ``PLAN_PTR[7:0]`` is the index of
the next entry to be fetched, and ``PLAN_PTR[15:8]`` counts entries that fired, were skipped as stale
or were rejected. ``SETS[7:0]`` counts sets that ended with ``ce_last`` on entry 255, and
``SETS[15:8]`` counts sets that were discarded for any reason. A set that was taken whole and then
discarded counts in both.

The weight lead of partition p is the cycle in which the last W word (address 511) of its newest set
reached its pins, counted from the sub-band 0 marker of that burst's boundary at the top's pins
(cycle 0). The count restarts at each burst start of the partition, is taken when the word goes out,
and saturates at 4,095. The partition writes the word's group into its banks at most five cycles
after the word is at its pins (Reacher-MUD specification, Weights in the partition), so software
reads the frame's margin of partition p as 2,768 minus its lead minus 5 (Reacher-MUD specification,
Weight engine). The value holds until the partition's next last W word, at least 1,000 cycles
after its next boundary under the source contract.

The engine takes the value of ``NOISEp`` when it begins to convert a set for partition p. It works
from a core-domain copy of each register, which follows the register once software has written it
after the last register reset, and otherwise keeps its value. A core reset sets the copies to 0x0100,
after which they take up the registers' values again.

Partition registers
-------------------

Each partition has sixteen 8-bit registers, of which eight are defined. The others read as zero and
ignore writes. A write to a register marked "write clears" clears it whatever the data. An event in
the same cycle as a clearing write is kept, so a counter then reads one and a sticky bit stays set.

.. list-table::
   :header-rows: 1
   :widths: 6 14 18 62

   * - a
     - Name
     - Access
     - Fields and reset value
   * - 0
     - ``AMPL``
     - RW
     - Remodulation amplitude, A = AMPL * 128. Reset 0x20.
   * - 1
     - ``STATUS``
     - RO, W1C
     - [0] overrun, [1] dropped, [2] weight wait seen (all W1C, sticky), [3] active (RO). Reset 0.
   * - 2
     - ``CYCLES_LO``
     - RO
     - Bits 7:0 of the largest processing time of one block since the last clear. Reset 0.
   * - 3
     - ``CYCLES_HI``
     - RO, write clears
     - [3:0] bits 11:8 of the same value. A write clears the whole value. Reset 0.
   * - 4
     - ``DROPS``
     - RO, write clears
     - Dropped blocks, saturating at 255. Reset 0.
   * - 5
     - ``WAITS``
     - RO, write clears
     - Blocks that waited for weights, saturating at 255. Reset 0.
   * - 6
     - ``OVERRUNS``
     - RO, write clears
     - Readouts cut by the refill, saturating at 255. Reset 0.
   * - 7
     - ``BLOCKS``
     - RO
     - Blocks whose processing finished, mod 256. Reset 0.

The processing time of a block is the number of ``clk`` cycles from the start of its FFT to the end
of its second IFFT, with stolen cycles and waits included. A dropped block gives no value. The
figure ``block_cycles`` of the testbench is the largest value over the four partitions. The two
halves are read separately, so software reads them while no block ends or reads ``CYCLES_HI`` twice.

``STATUS.active`` is set at the partition's first burst start after a core reset. A block counts in
``WAITS`` once, however often it waited. ``BLOCKS`` counts every block whose processing finished,
including blocks whose readout was cut, so ``BLOCKS`` plus ``DROPS`` equals the number of pairs with
``so_last`` high for that sub-band, however long ``so_ready`` stays low (see Soft-symbol output),
modulo 256 while ``DROPS`` has not saturated. The partition takes ``AMPL`` when a block's
processing starts, so one block always uses one amplitude.

Plan entries
------------

The scheduler starts each burst from the plan, a ring of up to 256 entries in the plan memory.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Bits
     - Field
     - Meaning
   * - 23:0
     - boundary
     - Counter value of the first sample of the burst's first block. Bits 7:0 are zero.
   * - 25:24
     - partition
     - Partition (sub-band) whose burst starts
   * - 26
     - end
     - Last entry of the ring. The fetch goes on at entry 0 after it.
   * - 31:27
     -
     - Zero

The 24-bit sample counter counts the valid samples of sub-band 0. A core reset sets it to
0xFF_FF00 (block -1), and it does not move until the first marker, which brings it to zero. Each
marker sets it to the start of the next block, {counter[23:8] + 1, 8'h00}, and every other valid
sample adds one. The first sample of block b therefore has the counter value b * 256, and the
counter wraps after 65,536 blocks (1.31 s).

After an ARM the scheduler fetches entries in index order into a queue of up to four, and wraps to
entry 0 after an entry with end set, or after entry 255. It also stops fetching while the weight
engine holds eight entries, as described at the end of this section. The head of the queue is
resolved as follows, at most one entry a cycle (Reacher-MUD specification, Scheduler, gives the
cycles in which it waits):

* If the boundary equals the start of the next block, {counter[23:8] + 1, 8'h00}, the entry fires.
  Its partition gets ``burst_start`` with the first sample of that block.
* If the boundary minus the start of the next block, taken as a signed 24-bit number, is negative,
  the boundary has passed. The entry is skipped and ``STATUS.stale_skip`` is set.
* Otherwise the entry waits at the head.

Because the comparison is a signed 24-bit difference, a boundary across the counter's wrap works,
and a boundary must lie less than 2^23 samples (32,768 blocks) ahead of the counter. Before the
first marker the next block is block 0, so an entry with boundary zero fires on the first marker.

An entry whose bits 7:0 or bits 31:27 are not zero is rejected when it is fetched. It never fires,
and it sets ``STATUS.plan_error``, but its end bit is still obeyed. Up to eight entries with one
boundary fire at the same marker, within the engine's limit described below. Two entries for one
partition on one boundary give one burst start.

Software writes an entry before the fetch index in ``PLAN_PTR`` reaches it. A write to an entry that
has already been fetched takes effect on the next pass of the ring.

The ring never stops by itself. After the end entry the fetch wraps to entry 0, and entries whose
boundaries have passed are then skipped as stale, each discarding a set like any other stale entry.
A short ring can fetch an entry again before its boundary, and the entry then fires again. To end a
plan, software either writes DISARM or leaves an entry with a boundary far in the future at the
head of the queue. The scenarios of the reference model end every plan with an entry at block
0x4000 for this reason.

The weight engine keeps every fetched entry, rejected ones included, until the entry is resolved and
its set is finished, and the entries leave it in fetch order. A set is finished when it has been
discarded, or when the last weight word of its burst has been sent. That happens after the burst
start, and before the burst's first block has been processed if the partition counts no wait in
``WAITS``. The engine holds eight entries, so if we number the entries in fetch order since the ARM,
entry n is fetched only after entry n - 8 and every entry before it have left. While the engine is
full the scheduler holds the next entry, already read from the plan memory, and the fetch index in
``PLAN_PTR`` stands one past it. While the queue of four is full the scheduler reads no entry ahead,
and ``PLAN_PTR[7:0]`` names the next entry to be read. Every entry in the engine owes the source one
set, so the limit also paces a pass through stale or rejected entries to the arrival of their sets.

For an entry that is not rejected, let b be the block of the latest burst that takes its weights
from an entry eight or more places before it. The entry is then resolved as follows:

* A boundary at block b or earlier has passed when the entry is fetched, so the entry is skipped as
  stale.
* A boundary at block b + 1 fires or is skipped, depending on when the weights of the burst at block
  b were sent. The outcome is free.
* A boundary at block b + 2 or later is resolved by the rules above, provided the partition of block
  b counted no wait in ``WAITS``.

In a plan whose entries are in time order, with one entry per partition and boundary, bursts of at
least two blocks, and no rejected or stale entries, nine entries in a row span at least four
blocks, so the engine never holds an entry back past its boundary. A plan error can. Take entry 0 at
block 2 for partition 0, entries 1 to 7 rejected, and entry 8 at block 2 for partition 1. During
block 1 ``PLAN_PTR`` reads 8 entries resolved and fetch index 9. Entry 8 is fetched once partition
0 has been sent the weights of its burst at block 2, and it is skipped as stale. ``STATUS.stale_skip``
is set, ``PLAN_PTR[15:8]`` counts the entry, its set is discarded and counted in ``SETS[15:8]``, and
partition 1 gets no ``burst_start``, so it goes on as before. An entry behind it at block 4 fires.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - AXI access to the plan memory while the scheduler fetches
     - The fetch goes first, and the AXI access waits for the next free cycle.
   * - AXI write of an entry while the scheduler fetches that entry
     - The scheduler gets either the whole old or the whole new entry. The order is free.
   * - AXI read and write of one address taken in the same ``clk_reg`` cycle
     - The read returns the value from before the write.
   * - Sticky bit or counter event and its clearing write in one cycle
     - The event is kept.
   * - ARM and DISARM in one write
     - The design is disarmed.
   * - DISARM and the transfer of a set's last entry
     - ``ce_ready`` is low from the cycle in which the DISARM takes effect in the engine. The engine
       takes an entry in the cycle after its transfer, so an entry transferred in the cycle before,
       the last with ``ce_ready`` high, is not taken. A set whose last entry has not been taken by
       then is cut. The order of the two is free, and both outcomes are consistent: the set is
       either whole, counted in ``SETS[7:0]``, or cut, counted in ``SETS[15:8]`` and completed or
       replaced with zero words (``STATUS.zero_weights``) where its entry has fired.
   * - ARM sooner than three block periods after DISARM
     - Outside the contract. The partitions concerned may take a surplus set, and only a core reset
       brings them back.
   * - Up to eight plan entries on one boundary
     - All fire at the same marker, and each partition named gets ``burst_start`` in the same cycle.
   * - Two entries for one partition on one boundary
     - One burst start. Both count as fired, the first supplies the weights, and the set of the
       second is discarded.
   * - Weight words for several partitions in one cycle
     - Each goes on its own port, under that port's allowance. A partition that holds
       ``wgt_ready`` low holds only the job that sends to it, and a pass-through held that way holds
       the engine's pair pipeline, while a stream to another partition goes on.
   * - Weight write and datapath cycle on one bank
     - The write takes one stolen cycle, in which the datapath waits. The hold-off rules keep the
       write away from any word that a block of the old burst still reads.
   * - Weight group, sample group and readout group in one cycle
     - The weight group is written first, then the sample group, then the readout group. A sample
       group is still written before its places are refilled, so no sample is lost.
   * - Weighting reaching a bin pair whose new weights are not written
     - The weighting waits, and the block counts in ``WAITS``.
   * - A block's last pass ending in the cycle of the marker that refills its buffer
     - The block is dropped. It sends its closing pair alone and counts in ``DROPS``, not in
       ``BLOCKS``.
   * - Several partitions with a pair ready
     - Round robin, one pair each in turn.
   * - Core reset during a core-domain access
     - The access ends with SLVERR. A write may or may not have taken effect.
   * - Register reset during an access
     - The response is lost. A write to the core domain may or may not have taken effect.

Resets at the ports
-------------------

``rst_n`` resets the core domain and ``s_axi_aresetn`` the register domain. Each pin is sampled by
a two-flop synchronizer on ``clk``. The crossings into the other domain are blocked from the third
rising edge after the pin falls, and the domain's registers are cleared at the fifth. At release
the registers leave reset at the third rising edge after the pin rises, and the crossings open at
the fifth. Each figure may be one cycle later when the pin changes close to an edge. The partitions
enter and leave reset one cycle after the rest of the core.

A reset pin must stay low for at least four ``clk`` cycles with ``clk`` running. A shorter pulse may
raise the crossing block without resetting the domain. ``clk_reg`` stops while the register domain
is in reset. The AXI port takes an access again, and core windows answer OKAY again, no later than
twelve ``clk`` cycles after the pin rises. An access that the host offers in the first cycle after
the pin rises is held by the host, as AXI requires, and it is taken once the domain has left reset.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - Core reset alone
     - Register reset alone
   * - Sample streams
     - Ignored until the first sub-band 0 marker after the reset
     - Not affected
   * - ``ce_ready``
     - Low, and stays low until the next ARM
     - Not affected
   * - ``so_valid``
     - Low. Pairs not yet sent are lost.
     - Not affected
   * - AXI4-Lite
     - Register-domain registers answer OKAY, core-domain addresses answer SLVERR
     - All ready and response valid outputs low
   * - ``s_axi_phase``
     - Keeps running
     - Low until the divider restarts

After a core reset the design is disarmed and every core-domain register holds its reset value. The
plan memory is not reset and keeps its contents, apart from an entry whose write was cut by the
reset, so software checks or reloads the plan before it arms. A register reset alone leaves the core
running with its settings, the arm state and the engine's copies of the noise variances. The
``NOISE`` registers then read 0x0100 while the engine keeps the old values, until software writes
them again.

In test mode (``test_mode`` high) both resets come straight from their pins, and the AXI port and
``s_axi_phase`` have no function.

Partition ports
---------------

Each partition (``mud_part``) has the ports below, all on ``clk``. Every input and output is
registered next to its pin.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Core clock, and the synchronized core reset one cycle later
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - Test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - Scan chains
   * - ``smp_i``, ``smp_q``
     - in
     - 12
     - Sample of the partition's sub-band
   * - ``smp_valid``, ``smp_block``
     - in
     - 1
     - Sample present, first sample of a block
   * - ``burst_start``
     - in
     - 1
     - High with the first sample of a burst's first block
   * - ``wgt_data``
     - in
     - 32
     - Weight word
   * - ``wgt_addr``
     - in
     - 10
     - Weight word address
   * - ``wgt_valid``, ``wgt_ready``
     - in, out
     - 1
     - Weight word handshake
   * - ``sym_data``
     - out
     - 48
     - Soft-symbol pair, packed as ``so_data``
   * - ``sym_last``, ``sym_valid``
     - out
     - 1
     - Last pair of a block, pair present
   * - ``sym_ready``
     - in
     - 1
     - The collector takes a pair
   * - ``reg_addr``
     - in
     - 4
     - Register address a
   * - ``reg_wdata``
     - in
     - 8
     - Register write data
   * - ``reg_write``
     - in
     - 1
     - One-cycle write strobe
   * - ``reg_rdata``
     - out
     - 8
     - Register at ``reg_addr``

The sample inputs follow the rules of the top's sample streams, three cycles later. ``burst_start``
is high in the same cycle as ``smp_valid`` and ``smp_block`` of the first sample of the burst's
first block. A partition built with ``CMUL_COUNT`` 2 needs its samples at least 10, 10, 10 and 11
cycles apart in turn from each block's first sample instead, 10.25 cycles on average, so that its
block period is at least 2,624 cycles (Reacher-MUD specification, Partition processing).

The symbol link carries the pairs of one sub-band in the order and framing of the top's soft-symbol
output. It is a plain handshake at the partition's pins: a pair moves in each cycle in which
``sym_valid`` and ``sym_ready`` are both high. The partition shows a pair at most every other cycle,
with ``sym_valid`` high for one cycle, and shows the same pair again two cycles later when
``sym_ready`` was low. The collector may raise ``sym_ready`` in any cycle, whatever ``sym_valid``
does, and takes every pair that moves.

The stall allowance of the soft-symbol output applies to ``sym_ready``, counted from the marker at
the partition's pins. ``sym_ready`` may be low in at most 350 cycles in total from cycle 1,961 after
the marker that follows a block's last sample up to that block's pair with ``sym_last``. With
``CMUL_COUNT`` 2 and the spacing above the allowance is 60 cycles from cycle 2,573.

``reg_write`` is high for one cycle, with ``reg_addr`` and ``reg_wdata`` valid in the same cycle. A
``reg_write`` in the first cycle with ``rst_n`` high takes effect. ``reg_rdata`` shows the register
named by ``reg_addr`` no more than four cycles after ``reg_addr`` changes at the pin, and then
follows that register's value, at most four cycles behind, while ``reg_addr`` stays unchanged. The
top never reads and writes a partition register in the same cycle. ``scan_out`` is tied to zero
until the chains are stitched in layout.

Weight ports
------------

The engine has a weight port for each partition. It drives that partition's ``wgt_data``,
``wgt_addr`` and ``wgt_valid`` from its own registers and takes its ``wgt_ready``. The rules below
hold for each port alone, and words for different partitions may go out in the same cycle.

Both ends of a port are registered, so ``wgt_ready`` is an allowance rather than a same-cycle
handshake. A cycle c in which ``wgt_ready`` is high at the partition's pin allows the engine to send
that partition one word, which is at the pin in cycle c+2 or not at all. The engine never raises
``wgt_valid`` without an allowance, and the partition takes every word that arrives, so it raises
``wgt_ready`` only when it can take the word that may come two cycles later. A word is never shown
twice.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - ``wgt_addr``
     - Word
   * - 0 to 511
     - W word 4k + e of bin pair k: e = 0 for w00, 1 for w01, 2 for w10, 3 for w11
   * - 512 to 767
     - B word 512 + 2k + e of bin pair k: e = 0 for b01 (I low, Q high), 1 for the gains (g0 in
       15:0, g1 in 31:16)
   * - 768 to 1023
     - Reserved. The partition takes the word and ignores it.

A set of weights is 512 W words and 256 B words. Within a set the W words are sent in increasing
address order, and so are the B words. The two kinds may interleave. The engine sends the B words of
a set only after its entry has fired, and the W words only after the partition's burst has started.
Every burst start of a partition is followed by exactly one W set and one B set, because the
partition pairs sets with bursts by counting them (see Channel estimates for a set that is not
whole).

A partition keeps one W set and two B sets, and each block uses the sets of the burst that was
current at its first sample. It stages W and B words apart, each kind in two groups of four words
filled in address order (the four W words of a bin pair, or the b01 and gains words of two
neighbouring pairs). ``wgt_ready`` is high when both stages have room for the words that the
allowances in flight may bring plus one more. It does not depend on the hold-off rules below, which
decide only when a full group is written into the banks:

* The group of bin pair k of a new W set is written once its burst has started and the block being
  processed, if it uses the current W set, has passed bin pair k in its first weighting.
* The first B group of a new B set is written once its slot is free, that is once no block that
  uses the B set written two sets before it is still being received, or is being processed and has
  not finished its second weighting. The rest of the set follows without a hold-off.

A full group that may not be written yet blocks the stage of its kind, and ``wgt_ready`` then
drops. Every hold-off is released by time, as the blocks of the old burst move on, so the port never
deadlocks.

A weighting that reaches a bin pair whose words are not all written waits for them, so a block never
uses weights of two sets.
