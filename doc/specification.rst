Reacher-MUD specification
=========================

Reacher-MUD is the frequency-domain multi-user detector of the MF-TDMA hub burst demodulator. It
takes four sub-bands of 12.8 Msample/s from the channelizer, separates the two bursts that overlap in
frequency in each sub-band, and gives soft symbols of both users to the burst decoder. It is built in
IHP SG13G2 with a core clock of 115.2 MHz, as a top level (``reacher_mud``) that holds four copies of
one hardened partition (``mud_part``). The ports and registers are specified in Reacher-MUD
interface, and every width and rounding step of the partition and the weight engine in Datapath
arithmetic.

Data flow
---------

Return carriers arrive at two samples per symbol, so a block of 256 samples holds 128 symbols, and
each bin k of the symbol spectrum appears twice, at bins k and k+128. We call the two observations
y(k) = (Y[k], Y[k+128]) a bin pair. With the channel H(k) of both users and the noise variance s2
of the sub-band, the 2x2 MMSE weight is

   W(k) = (H(k)^H H(k) + s2 I)^-1 H(k)^H

and the weight engine also forms B(k) = W(k) H(k). B is Hermitian, so b00 and b11 are real and b10
is the conjugate of b01.

The first weighting forms x(k) = W(k) y(k), which gives a first estimate of both users' spectra. Each
user's estimate is brought back to symbols by a 128-point inverse FFT, clamped to the amplitude A on
I and Q (the soft-symbol mapping), and remodulated by a 128-point FFT into S_u. The second weighting
applies W again to the bin pair with the other user's remodulated part removed, and removes the bias.
Because W H = B, this equals

   x'_u(k) = (x_u(k) - b_uo(k) S_o(k)) / b_uu(k)

where o is the other user. A partition therefore keeps x instead of y after the first weighting, and
it stores B as b01 and the two gains g0 = 1/b00 and g1 = 1/b11 instead of H. A second 128-point
inverse FFT of x'_u gives the soft symbols.

The weight engine in the top turns each estimate set into W and B once per burst. A plan of burst
boundaries tells the scheduler when each partition changes burst, and the partition loads the new
weights around that boundary without ever mixing two sets within a block.

The second weighting has a known weakness in channels that fade deeply from bin to bin. The gain
g_u = 1/b_uu is large where b_uu is small and saturates at 16, so it amplifies the noise of weak
bins. The reference model shows this in two scenes (Datapath arithmetic, Signal levels):

.. list-table:: Bit error rate of the model
   :header-rows: 1
   :widths: 46 14 20 20

   * - Scene
     - SNR per user
     - After first weighting
     - After second weighting
   * - Default scene, channels that change mildly from bin to bin
     - 9 dB
     - 0.0530
     - 0.0485
   * -
     - 12 dB
     - 0.0357
     - 0.0298
   * -
     - 15 dB
     - 0.0246
     - 0.0183
   * - Independent Rayleigh gain in every bin, rectangular pulses
     - 12 dB
     - 0.035
     - 0.065

The gains stay 1/b_uu, as the plan fixes them. The per-bin MMSE gain after cancellation would be
b_uu / (b_uu - \|b01\|^2), and it needs a change in the weight engine only.

Partition processing
--------------------

A partition receives one sample every nine cycles (Reacher-MUD interface, Sample streams), so a
block period is 2,304 cycles. Two block buffers work in turn. The samples of block N fill one
buffer during period N, block N is processed during period N+1, and its symbols are read out during
period N+2, ahead of block N+2, which refills the same buffer.

Processing runs in six phases, on a radix-4 butterfly that reads four words and writes four words in
every cycle, one from each bank, through a rotation crossbar on each side. Its complex multipliers
form the twiddle products in the transforms and the per-bin products in both weightings. Their
number is the parameter ``CMUL_COUNT`` of ``mud_part`` (2 to 4, default 3). The RTL runs a block as
nineteen passes: four FFT stages, the first weighting, four stages of the first IFFT, four of the
remodulation FFT, the second weighting in two passes, and four stages of the second IFFT.

The cycle counts below come from the reference model's cycle model (Datapath arithmetic, Block
timing), for three multipliers. A radix-4 stage takes 64 butterflies plus 12 cycles to fill and
drain the pipeline, the radix-2 stage of a 128-point transform takes the same, and a weighting takes
512 / ``CMUL_COUNT`` cycles plus 20.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Phase
     - Work
     - Cycles
   * - FFT
     - 256-point radix-4 FFT, in place in the block buffer
     - 304
   * - First weighting
     - x(k) written over y(k) in the block buffer
     - 191
   * - First IFFT
     - 128-point inverse FFT of both users, from the block buffer into the user arrays
     - 304
   * - Remodulation
     - soft-symbol mapping on the first stage's reads, then a 128-point FFT of both users
     - 304
   * - Second weighting
     - x'_u(k) written over x_u(k) in the block buffer
     - 191
   * - Second IFFT
     - 128-point inverse FFT of both users in the block buffer
     - 304
   * - Stolen by samples
     - one for each sample that arrives during a butterfly phase (168 with a weight load)
     - 152
   * - Total
     -
     - 1,750
   * - Weight load
     - 192 groups of four words, one stolen cycle each, and the samples that the longer
       butterfly phases take in
     - 208
   * - Total with a weight load
     -
     - 1,958

A block with a weight load therefore leaves 346 cycles of its 2,304-cycle period. With four
multipliers the weightings shrink, and a block takes 1,664 cycles, or 1,874 with a load. With two,
each butterfly takes one and a half cycles, and the cycle model gives a block 2,388 cycles even
without a load and 2,601 with one. The cycle model then needs 10.25 cycles a sample (11.2
Msample/s), which lets a block with a load (2,570 cycles) finish at least 40 cycles before its
refill.

The table below sets the cycle model's figures beside those measured on the RTL, which are read
from the ``CYCLES`` registers (Reacher-MUD interface, Partition registers). A block without a weight
load takes fewer cycles in the RTL, because the RTL writes four samples in one stolen cycle and reads
two pairs in one, where the cycle model counts one stolen cycle a sample.

.. list-table:: Processing time of one block, in cycles
   :header-rows: 1
   :widths: 48 16 18 18

   * - Source
     - ``CMUL_COUNT``
     - Without a weight load
     - With a weight load
   * - Cycle model
     - 3
     - 1,750
     - 1,958
   * - Cycle model
     - 4
     - 1,664
     - 1,874
   * - Partition unit bench (``tests/unit/part``), all scenarios
     - 3
     - 1,641 (up to 1,685)
     - at most 1,934
   * - Partition unit bench (``tests/unit/part``), all scenarios
     - 4
     - 1,606 (up to 1,685)
     - at most 1,928
   * - Cycle model
     - 2
     - 2,388
     - 2,601
   * - Partition unit bench, all scenarios, nine cycles a sample (run record Partition with
       CMUL_COUNT 2)
     - 2
     - 2,118
     - at most 2,285, and a block with 256 weight groups runs past its period
   * - The same, samples 10, 10, 10 and 11 cycles apart in turn (block period 2,624 cycles)
     - 2
     - 2,147
     - at most 2,294
   * - Top-level testbench, ``test=workload``, figure ``block_cycles``
     - 3
     -
     - 1,817

The unit bench's largest blocks come from its scenario ``engine``, in which 256 weight groups (a
whole set and the B of the next) are written during one block, where the cycle model counts one load
of 192. With two multipliers at nine cycles a sample that block is dropped, and a block with a
weight load leaves as few as 19 cycles of its period, far less than the stall allowance below. A
partition with ``CMUL_COUNT`` 2 therefore takes its samples 10, 10, 10 and 11 cycles apart
(Reacher-MUD interface, Partition ports), and at that spacing it passes every scenario of its unit
bench. The workload run's ``block_cycles`` is the largest time that a partition spent on one block
over the whole run, weight loads included.

The second IFFT leaves the symbols in the block buffer in natural order, the two users interleaved.
The refill of that buffer by the block after next destroys one pair every 18 cycles, and the readout
uses the cycles stolen for the refill's samples and every cycle outside the butterfly phases, so
once under way it pulls ahead of the refill. The refill can only overtake the readout at its start,
when ``so_ready`` has held the readout back since the end of processing, which sets the stall
allowance in Reacher-MUD interface, Soft-symbol output.

The ports do not show when processing ends, so the interface counts the allowance from the latest
start of a readout. A sample reaches the partition three cycles after the top's pins, and the
partition counts a block's processing time from three cycles after the marker at its own pins. A
block with a weight load takes at most 1,958 cycles in the cycle model, so its readout starts no
later than cycle 1,964 after the top's sub-band 0 marker that follows the block's last sample (cycle
1,961 at the partition's pins). The RTL's blocks end earlier (table above), and a readout that
starts earlier only gains time. From that cycle the cycle model leaves the readout 346 cycles before
the refill, and with an output queue of one pair it allows a stall of 354 cycles (Datapath
arithmetic, Block timing), which the interface rounds down to 350. For ``CMUL_COUNT`` 2 at 10.25
cycles a sample the same steps give cycle 2,573 at the partition's pins (3 + 2,570) and 62 cycles,
rounded down to 60 (run record Partition with CMUL_COUNT 2).

The pairs pass through a four-pair output queue to the collector. The partition compares its readout
pointer with the refill pointer, and a block that would be overtaken is cut and closed. A block
whose processing is still running when its buffer's refill starts is dropped and replaced by one
closing pair, and so is a block whose last pass ends in that cycle. A cut or dropped block leaves the readout's job queue as soon as its reads are back
and becomes an owed closing pair. Owed pairs go out in block order, ahead of the next block's reads,
and their count saturates at 65,535, so that every block leaves a trace at the output however long
``so_ready`` stalls up to that count. A block in a slot without a burst is processed with the
weights that the partition has.

Partition memory
----------------

Each partition has four banks, each an ``RM_IHPSG13_2P_512x32_c2_bm_bist`` behind the wrapper
``mud_sram_2p`` (instances ``u_bank0`` to ``u_bank3``). A word is one complex value, 16-bit I in the
low half and 16-bit Q in the high half. The 2,048 words are divided into regions of 64 rows, with
the same rows in every bank.

.. list-table::
   :header-rows: 1
   :widths: 40 14 18 28

   * - Region
     - Words
     - Words per bank
     - Rows
   * - Block buffer 0
     - 256
     - 64
     - 0 to 63
   * - Block buffer 1
     - 256
     - 64
     - 64 to 127
   * - User arrays, users 0 and 1
     - 256
     - 64
     - 128 to 191
   * - Spare
     - 256
     - 64
     - 192 to 255
   * - W, four words a bin pair
     - 512
     - 128
     - 256 to 383
   * - B, two sets of two words a bin pair
     - 512
     - 128
     - 384 to 511

In the block buffers and the user arrays, index j (0 to 255) is held in bank (j[1:0] + j[3:2] +
j[5:4] + j[7:6]) mod 4, the sum of its base-4 digits, at row base + j[7:2]. Indices that differ in
one base-4 digit lie in four different banks, which serves every radix-4 butterfly. The 128-point
transforms hold element i of user u at index 4(i >> 1) + 2u + (i & 1). Their radix-4 operands then
also differ in one digit, and each radix-2 butterfly of one user shares a row with the same
butterfly of the other user, so that the two together use all four banks. The FFT leaves bin j at
the base-4 digit-reversed index of j, so bins k and k+128 of a bin pair lie in one row, in banks two
apart.

W word e of bin pair k is held in bank e at row 256 + k. In B set s the b01 word of bin pair k is
held in bank (t + 1) mod 4 and the gains word in bank (t + 3) mod 4, at row 384 + 64s + (k >> 1),
with t = k[0] + k[2:1] + k[4:3] + k[6:5]. Two neighbouring pairs therefore fill one row of all four
banks.

The butterfly reads on port A and writes on port B. In the weighting passes port B also reads the
bin pair while port A reads the weights. Weight groups, samples and symbol readout use port A on
cycles stolen from the butterfly, in that order of priority. Four consecutive samples lie in four
banks and are written together, the readout takes two pairs (four words) at once, and a weight
group is four words for four banks.

Weight groups go first so that the weight port can take a word every cycle. At that rate the first
word of the next group can reach the stage in the cycle after a group closes, and the allowances
already given leave room for it only if the closed group leaves at once. Sample and readout groups
wait for a cycle in which no operation could start anyway, but a sample group waits at most four
cycles plus two weight groups, and a readout group at most eight. A sample group is therefore still
written before its places are refilled, nine cycles after it closes.

The BIST inputs are tied to 0, ``A_DLY`` and ``B_DLY`` to 1, and the bit masks to all ones. A port
never reads and writes in the same cycle.

Weights in the partition
------------------------

The partition takes W and B words apart, and each kind has a stage of two groups of four words,
filled in address order. A group holds words for four banks (the four W words of a bin pair, or the
B words of two neighbouring pairs), and it is written into the banks in one stolen cycle once it is
full and its hold-off allows it. A full load of 768 words therefore takes 192 stolen cycles. W groups
go before B groups, and at most two weight writes go in a row. Behind the pin register, the stage
and at most two weight writes ahead of it, a group whose hold-off has passed is in the banks at most
five cycles after its last word reached the pins.

The partition keeps one W set and two B sets, and it pairs sets with bursts by counting them. B has
a current and a next set, so the first B group of a set is written as soon as its slot is free,
which is once no block uses the set written two sets before it. W has one set, so the next W is
written behind the reads of the last block of the old burst. The group of bin pair k is written once
its burst has started and that block has passed pair k in its first weighting, and it must be in
place before the first block of the new burst reads it, about 2,100 cycles later.

``wgt_ready`` depends only on the room in the two stages, not on these rules. A full group that may
not be written yet blocks the stage of its kind, and ``wgt_ready`` then drops for words of either
kind, because an allowance does not say which kind the next word is. Every hold-off is released by
the blocks of the old burst as they move on, whatever the port does, so the port never deadlocks.
The exact rules at the port are given in Reacher-MUD interface, Weight ports.

A weighting that reaches a bin pair whose new words are not written waits, and the wait is counted.
It never mixes old and new weights.

Top level
---------

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Instance
     - Module
     - Job
   * - ``u_clkrst``
     - ``mud_clkrst``
     - divides the core clock by two with a clock gate, synchronizes both resets, blocks the
       crossings between the domains
   * - ``u_regs``
     - ``mud_regs``
     - AXI4-Lite slave on the register clock, register file, windows onto the core
   * - ``u_sched``
     - ``mud_sched``
     - plan memory (``u_plan_ram``, ``mud_sram_plan``), 24-bit sample counter, burst start to the
       owning partition
   * - ``u_weights``
     - ``mud_weights``
     - estimate memory (``u_est_ram``, ``mud_sram_est``, two halves), W and B for each bin pair,
       a weight port to each partition
   * - ``u_dist``
     - ``mud_dist``
     - registers the four sample streams and carries sub-band i to partition i
   * - ``u_collect``
     - ``mud_collect``
     - merges the four symbol streams onto the soft-symbol output
   * - ``u_part0`` to ``u_part3``
     - ``mud_part``
     - the four partitions, all with the default ``CMUL_COUNT``

Every functional top input is registered in the unit that uses it before any logic, with one
exception: ``so_ready`` enables the collector's output register directly, because a registered copy
would report a transfer one cycle late, after the same pair had been offered twice. The reset pins
go to their synchronizers, and the test controls act directly. Every top output comes from a
register.

Scheduler
---------

The plan memory is an ``RM_IHPSG13_1P_256x32_c2_bm_bist`` behind ``mud_sram_plan``, and it holds a
ring of plan entries, each with a 24-bit boundary, a partition number and an end flag (Reacher-MUD
interface, Plan entries). The low eight bits of the sample counter are the sample index in the
block, and the upper sixteen bits count blocks, so a boundary always names a block start.

When armed, the scheduler fetches entries in index order into a queue of four. The head entry's
boundary is compared with the start of the next block, so a match is found up to a whole block
period before the marker that it fires on, and the 24-bit subtraction stays off the single-cycle
path to the partition. An entry that matches marks its partition, and the next sub-band 0 marker
fires every marked partition. Because entries are resolved one a cycle and the match lasts a whole
block, up to eight entries with one boundary, the weight engine's limit, fire on the same marker. An
entry whose boundary has passed is skipped, and an entry with a plan error is rejected when fetched.

The scheduler takes sub-band 0's markers from the distributor's pin registers. The marker moves
the marks into a first ``burst_start`` register in ``mud_sched``. A second register for each
partition sits at the strip's north edge under that partition's pins (for a north partition, under
the TopMetal1 band of the south partition below it), and the wire to the partition gets a cycle of
its own. The distributor carries the samples through the same three register stages (pin register,
middle register, and a register under the partition), so the partition sees ``burst_start`` with the
first sample of the boundary block.

The head entry is resolved one a cycle, with a few waits. It waits in a cycle with a valid sample
and in the cycle after it, because the counter takes the sample then. It also waits for one cycle
after an entry lands at the head of an empty queue and after the start of the next block changes,
because the comparison is registered and runs a cycle ahead for the first two entries.

The fetch has priority over AXI access to the plan memory, which waits for a free cycle. The
single-port memory is written whole (32 bits), so a fetch sees either the old or the new entry.

Scheduler to engine
-------------------

The scheduler tells the engine about every entry, in fetch order, so that the engine can pair each
estimate set with its entry.

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 60

   * - Signal
     - Direction
     - Width
     - Meaning
   * - ``ent_fetch_valid``
     - to engine
     - 1
     - one event for each entry fetched, in fetch order
   * - ``ent_fetch_part``
     - to engine
     - 2
     - the entry's partition
   * - ``ent_fetch_reject``
     - to engine
     - 1
     - the entry is a plan error, and its set is to be discarded
   * - ``ent_fetch_ready``
     - to scheduler
     - 1
     - the engine can take the event, and the scheduler stops fetching while it is low
   * - ``ent_done_valid``
     - to engine
     - 1
     - the oldest unresolved entry that was not rejected is resolved (one a cycle at most)
   * - ``ent_done_fired``
     - to engine
     - 1
     - 1 if its burst starts at the next marker, 0 if it was skipped as stale
   * - ``burst_fire``
     - to engine
     - 4
     - one-cycle pulse for each partition, in the cycle its first ``burst_start`` register is set
   * - ``armed``
     - to engine
     - 1
     - scheduler and engine are armed, and the engine takes sets only while it is high

The engine lowers ``ent_fetch_ready`` while it holds eight entries, and the scheduler then keeps the
entry that it has read. Reacher-MUD interface, Plan entries, says how long an entry stays in the
engine and what that means for a plan. The limit counts every entry whose set is not finished, not
only the unresolved ones, because each of them owes the source a set, and a pass through stale or
rejected entries resolves an entry every few cycles, far faster than sets arrive. A DISARM or a core
reset clears the queues on both sides.

Weight engine
-------------

The estimate memory is an ``RM_IHPSG13_1P_512x64_c2_bm_bist`` behind ``mud_sram_est``. Its two
halves of 256 entries each hold one set, and sets fill the halves in turn. A set that needs a half
waits, with ``ce_ready`` low, while both halves are busy, and Reacher-MUD interface, Channel
estimates, lists every case in which ``ce_ready`` is low. For each bin pair the engine reads H from
the half and computes w00, w01, w10, w11, b01, g0 and g1. A new bin pair starts every six cycles,
and each step of a pair runs in a fixed cycle of that slot on its own multipliers, so the pipeline
needs no arbitration. One reciprocal pipeline of seven stages serves 1/det, 1/b00 and 1/b11 in
different cycles of the slot. Every product is registered before it is summed or rounded. A pair's
latency is 37 cycles, from its start to the offer of its last word (the gains). The pipeline holds
as a whole while an entry is missing, while the port of the partition that it serves gives no
allowance, and while a W word waits for its write-back. The formats and rounding of every step are
given in Datapath arithmetic, Weight engine, and the reference model is the final word on them.

Each partition has its own weight port. The engine drives ``wgt_data``, ``wgt_addr`` and
``wgt_valid`` of every partition from its own registers and takes every ``wgt_ready``, so words for
different partitions go out in the same cycles.

A loaded half waits for its entry to fire and is then converted. The engine sends B to the partition
and writes W back in place over H, which has the same size (128 bits a bin pair). Once the burst has
started it streams W from the half. A set whose burst started after it was loaded is computed from
the half and sent in one pass (a late job). A set's B goes out only after its entry has fired,
because an entry that is skipped as stale would otherwise leave a B set in the partition that no
burst uses. Once all of a set's words have been sent, its half is free. The memory's single port
serves loads first, then write-backs, then reads. In every second cycle in which a job reads the
memory or writes W back into it, the source is held off (``ce_ready`` low) unless a set is passing
through.
These memory jobs (conversion, late job, stream) run one at a time, the older half first.

A set whose burst has already started when its first entry is taken takes no half. Its entries go
through a queue of four into the pair pipeline, and W and B go to the partition in one pass as the
entries arrive (a pass-through). The pipeline still starts a pair every six cycles and takes two
entries a slot, so a pass-through takes at most one entry every three cycles on average, and the
source is held off only while the queue is full. A pass-through needs the pipeline but not the
memory, so it runs beside a stream to another partition. It waits (``ce_ready`` low) while a
conversion or a late job holds the pipeline, while an earlier pass-through is still in it, and while
a half still holds a set of the same partition, which keeps the sets of one partition in plan order.
Of a conversion and a pass-through that could both start, the conversion goes first, because its
set is older.

The table gives the time of each job with an allowance from every partition in every cycle and no
load into the other half holding the job back. The engine's unit bench (``tests/unit/weights``)
now measures at the ports only, and its run ``frame-ideal`` (scenario ``frame`` with ``+ideal``)
gives the stream and the pass-through from first to last word. The conversion and the late set are
release 1.0's figures from the same unit bench, for the same pipeline, which the change left as it
was.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Job
     - Cycles
     - Source
   * - Conversion
     - about 805
     - release 1.0, unit bench with ``+ideal``
   * - Stream
     - about 519
     - unit bench, run ``frame-ideal``
   * - Pass-through
     - about 806
     - unit bench, run ``frame-ideal``
   * - Late set
     - about 806
     - release 1.0, unit bench with ``+ideal``

A conversion that shares the memory port with the whole load of the other half takes about 920
cycles.

The set of a skipped or rejected entry is taken through its ``ce_last`` and dropped, and its half is
freed if it was loaded. When two entries for one partition fire on one boundary, the first supplies
the weights and the second's set is dropped. A set with a framing error is dropped where it ends,
and if its entry fires the engine sends a set of zero words in its place, so that every burst start
gets exactly one set. A set cut by DISARM is treated the same way. These cases are counted as
described in Reacher-MUD interface, Registers. The set of a stale or rejected entry never passes
through, because its entry is resolved without a burst start, and neither does the second set of
two entries for one partition on one boundary.

A pass-through may already have put W and B groups into the partition when its set turns out not to
be whole (a DISARM before its last entry is taken, an early ``ce_last``, or no ``ce_last`` on entry
255). The partition places groups by its own counters, so a whole set of zero words behind the
partial one would leave it 50 or more bin pairs off on every later burst, with ``wgt_ready`` held
low. The engine therefore completes the cut set. It drops the queue, runs the pipeline on zero
entries up to bin pair 127, and sends every word not yet sent as zero, so the partition receives
exactly 512 W and 256 B words for that burst. The words are forced to zero at the output, the gains
word included, because the pipeline's own gains for a zero entry would be saturated (0xFFFF).
Without a ``ce_last`` on entry 255 the completion starts at entry 255, and the entries up to the
next ``ce_last`` are dropped as they come, without holding the pipeline. The set counts as
discarded, and the partition's bit of ``STATUS.zero_weights`` is set, which marks that burst as
having invalid weights. The partition's next burst is not affected. A core reset in mid pass-through
resets the partitions together with the engine, so no partial set survives it.

The ordinary MF-TDMA frame changes all four partitions on one marker. A partition needs the W group
of bin pair 127 by the cycle in which the first weighting of the burst's first block reads that
pair. The block is processed from four cycles after the next marker at the top's pins, and when no
weight or readout group takes a cycle, its first weighting reads bin pair 127 460 cycles later.
Every partition of the frame therefore has the same deadline, 2,768 cycles after the boundary
(2,304 + 4 + 460).

Under the source contract of Reacher-MUD interface, Channel estimates, the first two sets of a
boundary are loaded and converted before it, and the other two wait at the head of the estimate
stream, because both halves are busy. We count cycles from the boundary's sub-band 0 marker at the
top's pins. The burst starts fire in cycle 3. The stream of the first converted set starts in cycle
9, and the third set opens in cycle 4 and passes through, its first W word leaving in cycle 36 after
the pipeline's latency. At the first boundary of a plan no block of an old burst holds anything
back. The first stream ends in cycle 520 and the second, which follows it on the memory port, in
cycle 1,038. The third set's last W group is in place at 36 + 768, about cycle 804, and the fourth
set, which passes through once the third has left the pipeline, ends at about 1,611, so the margin
is about 1,157 cycles.

At a boundary behind an old burst the partitions' W hold-off decides the frame. The old burst's last
block is processed from cycle 4, and its FFT takes about 300 cycles, so its first weighting passes
bin pair 0 at about cycle 305. Until then the W groups of the first stream and of the third set
cannot be written, the two partitions' stages fill and their ``wgt_ready`` drops, and this stops the
first stream and the whole pair pipeline. From cycle 305 the first stream sends a word a cycle and
ends at 810, and the second stream follows from 817 to 1,328. The third set needs six cycles a pair
and is in place at about 1,065. The fourth set then passes through from 1,072 and its last group is
in place at about 1,072 + 768 + 37, or 1,877, so the margin is about 890 cycles. Gaps on ``ce_valid``
that empty the entry queue add to this, and the testbench's random gaps added about 55 cycles.

The next frame's early sets load into the halves that the streams free, after the fourth set's last
entry, and are converted once their entries have fired, which is from the block before their
boundary on (cycle 2,304). The first of them converts while the second loads, and the conversion
then takes about 910 cycles instead of 805, because both share the memory port. Both are converted
before the next boundary at cycle 4,608, which leaves the next frame as it found this one.

The figures below come from the top-level testbench's ``test=four_on_one`` on the RTL of commit
82bcc66, with monitors bound to the engine's and the partitions' internal signals. The estimate
source left its usual random gaps on ``ce_valid``. A W group counts as in place in the cycle in
which the partition writes it into the banks. Blocks 2, 4 and 6 are the plan's boundaries. At
block 6 the plan names the partitions in the order 3, 2, 1, 0, so partitions 3 and 2 stream and 1
and 0 pass through.

.. list-table:: The frame, in cycles after the boundary (commit 82bcc66, ``test=four_on_one``)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Event
     - Block 2
     - Block 4
     - Block 6
   * - First stream, first and last word
     - 9, 520
     - 9, 810
     - 9, 810
   * - Second stream, first and last word
     - 527, 1,038
     - 817, 1,328
     - 817, 1,328
   * - W hold-off released (first W group written)
     - none
     - 305
     - 305
   * - Third set passing through, first and last W group in place
     - 42, 804
     - 305, 1,065
     - 305, 1,122
   * - Fourth set passing through, first and last W group in place
     - 849, 1,611
     - 1,110, 1,929
     - 1,165, 1,927
   * - Margin against 2,768
     - 1,157
     - 839
     - 841
   * - Next frame's first early set, loaded and converted
     - 1,572 to 1,915, 2,312 to 3,117
     - 1,890 to 2,358, 2,360 to 3,269
     - (no next frame)
   * - Next frame's second early set, loaded and converted
     - 1,916 to 2,248, 3,119 to 3,924
     - 2,360 to 2,988, 3,271 to 4,076
     - (no next frame)

The pass-through takes at most one entry every three cycles, and the rest of the frame follows the
source. After the hold-off the source has to bring the third and fourth sets, 512 entries, and then
the next frame's two early sets, another 512, the second of them about 200 cycles slower because the
first is converting. With one entry every s cycles the fourth set is in place at about 305 + 512 s
+ 37, which meets 2,768 up to s of about 4.7. The next frame's second early set is converted at about
305 + 1,024 s + 200 + 805, which meets the next boundary at 4,608 only up to s of about 3.2. The
early sets therefore set the limit, and the slowest rate that the ordinary frame needs is one entry
every three cycles on average (Reacher-MUD interface, Channel estimates). We measured it with the
estimate source changed to offer an entry every s cycles, on the same commit and test.

.. list-table:: The frame at fixed estimate spacings (commit 82bcc66, ``test=four_on_one``)
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - Spacing, cycles
     - Margin, block 2
     - Margin, block 4
     - Margin, block 6
     - Next frame's second early set converted (block 4 frame)
   * - 2
     - 1,155
     - 896
     - 896
     - 4,080, 528 cycles before the next boundary
   * - 3
     - 1,155
     - 896
     - 896
     - 4,379, 229 cycles before the next boundary
   * - 4
     - 651
     - 321
     - -9
     - begins at 4,466 and ends about 660 cycles after the next boundary, so every frame slips by
       about 330 cycles
   * - 5
     - 141
     - -1,466
     - -1,537
     - not loaded before the boundary, sent as a late job
   * - 6
     - -369
     - -1,436
     - -1,535
     - not loaded before the boundary

Above one entry every three cycles the margin at later boundaries stays at 896 cycles, because the
pipeline's six cycles a pair then set the pace, and the faster source only converts the early sets
sooner. At eight cycles a pair and an entry every second cycle the early sets would convert late and
every frame would slip by about 75 cycles (design review, row W3), so the engine stays at six cycles
a pair, and seven is the ceiling for any later area recovery. The last partition may also write B
groups of its next set while its first block is processed, which delays its first weighting, so the
margin is a lower bound for it. The engine records, for each partition, the cycle in which its last
W word reached the partition's pins (``WLAST01`` and ``WLAST23``, Reacher-MUD interface, Registers),
so the margin can be read at the register interface. ``test=four_on_one`` reads it at every
boundary, checks that no partition counts a wait in ``WAITS``, and plays the frame at the slowest
rate stated in the interface. A
slower source is outside the contract. The rows for four to six cycles above are the evidence for
the slip, and Reacher-MUD interface, Channel estimates, says what the ports and registers then
show.

After a DISARM the engine still sends the sets of the entries that have fired, and software waits
three block periods (6,912 cycles) before it arms again (Reacher-MUD interface, Registers). Under
the source contract a boundary's sets have all gone about 1,930 cycles after it, so the sets still
owed at a DISARM belong to the next marker or to the one just passed. A burst lasts at least two
blocks, so those two markers name each partition at most once, and at most four sets are owed. The
next marker comes within 2,304 cycles of the DISARM. In the first 805 cycles after it the engine
finishes a conversion that began before the marker, or waits out the W hold-off of about 305 cycles,
and each owed set then takes at most a late job of about 806 cycles (a zero set runs like any
other), one at a time. The last word therefore leaves at most about 2,304 + 805 + 4 x 806, or 6,330
cycles, after the DISARM, which leaves about 580 cycles of the wait.

The engine's noise values follow the ``NOISE`` registers (Reacher-MUD interface, Registers).

Collector
---------

A pair moves from a partition when ``sym_valid`` and ``sym_ready`` are both high at the pins
(Reacher-MUD interface, Partition ports). The collector takes it into a pin register and from there
into a four-entry buffer for that partition. Because ``sym_ready`` is a register too, the collector
raises it only while the buffer has room for the pair in its pin register, the pair that the present
``sym_ready`` may bring, and one more. The collector takes the partitions in turn, round robin among
those with a pair waiting, one pair each, and loads the output register with the pair, its sub-band
on ``so_band`` and the partition's ``sym_last`` on ``so_last``. A partition's pairs stay in their
order, and pairs of different partitions interleave.

Registers
---------

The AXI4-Lite slave in ``mud_regs`` runs on ``clk_reg`` and holds ``ID`` and ``NOISE0`` to
``NOISE3``. Every other defined address is a window onto the core domain, which a bridge serves one
access at a time. The bridge's core side, on ``clk``, makes the ARM and DISARM pulses, holds the
sticky bits of ``STATUS``, reads the counts of the scheduler and the engine, reaches the plan memory
through the scheduler, and reaches the partitions through their register ports (a 4-bit address,
8-bit data and a write strobe for each). A partition read loads the answer from ``reg_rdata`` six
cycles after the bridge sets ``reg_addr``. The partition gets four of them (Reacher-MUD interface,
Partition ports), and the wire into the bridge's input register and the answer register take one
each. The bridge also holds the engine's copies of the noise variances. Both domains run from the
same clock, so the request and the answer are timed as synchronous paths and need no synchronizer.
The AXI inputs are registered on ``clk`` in the middle of each ``clk_reg`` period, which gives the
slave at each ``clk_reg`` edge the values that the host has held since the edge before.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 40 24 24

   * - Clock
     - Source
     - Period
     - Uncertainty (hold, setup)
   * - ``clk``
     - port ``clk``
     - 8.68 ns in func, 40 ns in shift and capture
     - 0.05 ns, 0.26 ns
   * - ``clk_reg``
     - ``clk`` through the clock gate in ``mud_clkrst``
     - 17.36 ns in func
     - 0.05 ns, 0.26 ns

The register clock is ``clk`` passed by a clock gate (``mud_clock_gate``) on every second cycle. A
divider flop in ``mud_clkrst`` gives the gate's enable, and the same enable leaves the design as
``s_axi_phase``, high in the ``clk`` cycle that ends with a rising edge of ``clk_reg``. The rising
edges of ``clk_reg`` are aligned with those of ``clk``, and the paths between the two clocks are
synchronous and timed as such. The AXI4-Lite host outside runs on ``clk`` with ``s_axi_phase`` as
its clock enable. The divider is reset only by the synchronized register reset.

Resets
------

``rst_n`` resets the core domain and ``s_axi_aresetn`` the register domain. Both are sampled by a
two-flop synchronizer on ``clk``, which always runs, and both assertion and release are synchronous
to ``clk``. No flop's reset pin sees a raw reset pin in functional mode. We do it this way because an
asynchronous assertion of one domain's reset can catch a crossing from the other domain half done and
corrupt the other domain's state.

For either reset the sequence is the same. The synchronizer's output (reset seen) at once blocks
every crossing into the domain that keeps running. One ``clk_reg`` period (two ``clk`` cycles) later
the resetting domain's registers are cleared. At release, the domain's reset is released first, and
the crossing block one ``clk_reg`` period after that. While either block is raised, the core side
of the bridge ignores requests from the register domain, and the register side gives up any core
window access with SLVERR and ignores answers from the core. The bridge heeds both blocks because a
reset pulse too short for the synchronizer can raise a block without resetting its domain.
``mud_clkrst`` owns this sequence, and its outputs are ``rst_core_n`` (core logic), ``rst_part_n``
(one for each partition), ``rst_reg_n`` (register domain), ``core_block`` and ``reg_block`` (the
crossing blocks).

A core reset alone resets the partitions, the scheduler, the engine, the distributor and the
collector. ``clk_reg`` and ``s_axi_phase`` keep running, register-domain registers still answer
OKAY, and core windows answer SLVERR. After it the scheduler and the engine are disarmed, with
``ce_ready`` low and no burst start, until software reloads the plan and sets ARM. The estimate
source must then restart on a set boundary.

A register reset alone resets ``mud_regs`` and the divider, so ``clk_reg`` stops, and the AXI port
takes nothing while it lasts. The core keeps running with its own copies of the settings (arm state
and noise variances). The register domain leaves reset on a ``clk_reg`` edge after the divider
restarts.

Each partition's ``rst_n`` comes from a register of its own in ``mud_clkrst`` (``rst_part_n``),
which follows the synchronized core reset one cycle later and is placed next to the partition, so
that the partition's reset tree starts close to its flip-flops. The extra cycle stays inside the
crossing block at both ends. No port accepts a transfer while the logic behind it is in reset. The
bounds in cycles are given in Reacher-MUD interface, Resets at the ports.

Test
----

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - ``clk`` 8.68 ns, ``clk_reg`` 17.36 ns
   * - shift
     - 1
     - 1
     - ``clk`` 40 ns, every register on it
   * - capture
     - 1
     - 0
     - ``clk`` 40 ns, every register on it

The design uses full scan. Every register is a scan flip-flop of the ``sg13g2_sdfrbp_1`` family,
and every clock gate is an ``sg13g2_slgcp_1``, written in the RTL through ``mud_clock_gate`` or
inferred by synthesis at both levels (see Power), with its test enable on ``scan_en``. In test mode the
divider's clock gate and the coarse gates are forced open, so ``clk_reg`` equals ``clk``, and
the reset synchronizers are bypassed so that both resets come straight from their pins. The tester
holds both reset pins high while it shifts.

Each partition has four chains, which the layout stitches by placement. Top chain n (0 to 15) starts
at ``scan_in[n]``, runs through a share of the top's own registers and through chain n mod 4 of
partition n div 4, and ends at ``scan_out[n]``. No chain is longer than about 1,100 flip-flops, and
none ends on the first stage of a synchronizer. The RTL ties ``scan_out`` to zero, and scan insertion
replaces the ties. Shift runs at 25 MHz.

The SRAMs are not scan tested, and their BIST ports are tied off.

Power
-----

Power is the sign-off command's figure at the typical corner over the sustained window of the
workload run, where blocks follow each other. The testbench prints the window as ``power_from_ns``
and ``power_to_ns`` (68,199 to 213,476 ns of a 243,474 ns run), and both levels' sign-off
configurations take it from there. Up to release 1.2 the figure spanned the whole run, which
includes 68 us of lead-in with the datapath idle and a tail after the last block. Over the window
the datapath gate is open about 71% of the edges against 43% over the whole run, so the whole-run
figure understates the sustained power by about a third.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Release 1.2 (run ``release-6-window``)
     - Partition
     - Top with partitions
     - Goal of release 1.2
   * - whole run, frozen
     - 27.26 mW
     - 130.82 mW
     - 30.5 and 157 mW, met
   * - sustained window, frozen
     - 43.71 mW
     - 197.60 mW
     - both missed
   * - sustained window, ECO
     - 44.87 mW
     - 202.81 mW
     - both missed

Release 1.2's goals of 30.5 and 157 mW therefore hold only over the whole run. Release 1.3 gates
the partition's remaining enable registers, and its goals are set over the window: at most
41.09 mW a partition (6% below 43.71 mW) and 187.72 mW with the top (5% below 197.60 mW), on the
frozen design. The whole-run figure is still measured in a second power run and recorded beside
the window figure.

Release 1.1.1 took 31.7 mW a partition and 175.3 mW with its partitions over the whole run (run
``release-4``). The partition's 2,950 registers and the top's 5,397 all ran on the free clock, and
the top's tree of 975 cells took 18.9 mW on its own. Release 1.2 stops the clock of register
groups while they cannot load, and builds the top's tree by script. Release 1.3 infers gates in
the partition as well. The function at every port is cycle for cycle that of release 1.1.1.

Clock gates
~~~~~~~~~~~

Two kinds of gate are used, both ``sg13g2_slgcp_1`` with the test enable on ``scan_en``. Coarse gates
are written in the RTL through ``mud_clock_gate`` in front of a unit whose registers load every
cycle but idle for long stretches. Fine gates are inferred by synthesis, one for
each group of at least eight registers that share a load enable, with at most eight registers
behind one gate (the library's fanout limit), so a gate takes the place of a leaf buffer. Up to
release 1.2 the fine gates were inferred at the top only. From release 1.3 the partition infers
them too.

.. list-table::
   :header-rows: 1
   :widths: 14 20 14 52

   * - Level
     - Gate
     - Registers
     - Enable, opening and closing
   * - top
     - ``u_clkrst.u_gate``
     - 211
     - the divider's ``phase``, so ``clk_reg`` runs at half rate (see Clocks)
   * - top
     - ``u_weights.u_pair.u_gate``
     - 2,100
     - the OR of two registers, the stream's ``computing`` and the pass-through's ``active``. Both
       are set at the edge that starts a computing job and cleared at the edge after its last
       gains word (offset 37 of bin pair 127). The pair pipeline advances only while one of them
       is set, so every load of a gated register sees an edge.
   * - top
     - 561 inferred gates
     - 4,179
     - the load enable of each group, as the RTL writes it, so a group's clock runs only in the
       cycles in which it loads. They take 2,858 registers of the weight engine (nested behind its
       coarse gate where they are in the pair pipeline), 836 of the collector, 346 of the register
       domain (behind the divider's gate) and 139 of the scheduler.
   * - partition
     - 119 inferred gates
     - 904
     - the load enable of each group, as at the top. They take 520 registers of the weight store
       (``u_wgt``), 212 of ``u_out`` (the owed count's 16 among them), 105 of the sample groups (``u_smp``), 44 of the register
       port, 17 of the sequencer and 6 of the partition's top module. None of them sits behind a
       coarse gate.
   * - partition
     - ``u_datapath_gate``
     - 1,386
     - ``datapath_hold != 0``, a four-bit count on the free clock that a block marker or an issued
       operation loads with 8 and that counts down to 0. It clocks the complex multipliers, the
       operand, result and pass-decode registers and the port B read data.
   * - partition
     - ``u_crossbar_gate``
     - 256
     - the datapath gate's enable, or either of two readout tags (``readout_fetch`` and
       ``readout_cross``). It clocks the port A read data and the crossbar's A words, which also
       carry the symbol readout.

The two kinds nest: of the top's 5,398 registers, 4,179 sit behind an inferred gate, and some of
these also behind the weight engine's or the divider's gate. A coarse gate holds back only data registers, and none of them drives a memory
enable, a valid, a strobe or a request, or feeds a path that runs while the gate is closed.
Behind the partition's coarse gates are the butterfly's operand, multiplier, result and
pass-decode registers and the bank read-data registers. The sample and weight groups' write data
and addresses, the bank port registers, the sequencer and ``u_out`` stay outside the coarse gates,
so a sample or weight group written while the datapath gate is closed never reads a stopped
register. From release 1.3 those of them that have a load enable sit behind inferred gates, which
clock them in exactly the cycles in which they load.
Behind the weight engine's gate are the data registers of ``mud_weights_pair`` and all of
``mud_weights_recip``. The slot phase ``at``, the pair ages ``age``, the job flags, the stream and
the pass-through control and queue, the load path into the estimate memory and its port
registers stay on the free clock, so loads and streams that run between computing jobs are
unaffected. The gated data registers have no reset, and they are read only under a strobe that a
free register makes. A coarse gate's registers load in the original design in cycles in which
their value is never used, and only there is the clock stopped.
A memory's clock pin is never gated: a gated memory clock would stop a write half done, and a
free memory clock with an enable held high by a stopped register would repeat the last access in
every cycle. Also free-running are the reset synchronizers and the partition reset registers in
``mud_clkrst``, the divider, the crossing synchronizers, the register domain (on ``clk_reg``),
and the partition's registers without a load enable.

An operation issued in cycle i loads gated registers from the third edge after its issue to the
ninth (the result of a late pass: the w1 pass with three multipliers, every butterfly pass with
two), and the datapath gate passes the second to ninth edges after the count is loaded, so 8 is
the least count that covers the pipeline. A readout group granted in cycle g needs the third and
fourth edges after its grant, which its two tags open one cycle ahead. The weight engine's gate
opens at least three cycles before the first entry of a job is taken, because between jobs the slot
phase rests in the third cycle of its slot, and it closes for at least two cycles between jobs.

A coarse gate's enable is a register, or an OR of a few, because the gate sits earlier in the clock
tree than its registers and its enable has less time. An inferred gate's enable is the logic that
the RTL writes, and it is timed as a clock-gating check at both corners with OCV in every mode, as
every path is. The one enable that comes from a pin is ``so_ready`` on the collector's output
register, whose 4.3 ns input delay leaves about 4.3 ns to the gate. The latch in the gate passes the edge after
the one that loads its enable register, so each enable is set one cycle ahead of the first load.
Reset clears the weight engine's job flags, so its gate is closed in reset and opens with the first
job after it. Reset loads the partition's count, so its gates are open in reset and for eight cycles
after it.

In test mode every coarse gate is held open by ``test_mode``, and ``scan_en`` opens every gate,
inferred ones too, while the chains shift. In capture an inferred gate follows its enable, which
the shifted data set, as a multiplexer would have. The partitions' reset registers are bypassed in
test mode, as the reset synchronizers are, so shifting does not reset a partition. The layout joins the
inferred gates' test enables to ``scan_en`` when it swaps in the scan flip-flops.

Release 1.2 kept the partition's registers with a load enable (mainly the weight store in
``u_wgt``) on multiplexers, because removing the multiplexers would have brought the partition's
starting utilization to about 50.3% in its outline, outside the 52% target. Release 1.3 gates them
and cuts the outline to suit (see Partition floorplan). Synthesis makes 119 gates for 904
registers (117 for 888 before the readout's owed count of release 1.3.1), and no gated register
keeps its multiplexer. The 104 registers whose enable groups
have fewer than eight members keep their multiplexers, because the gates' lower bound is eight
registers, as at the top. The partition's 2,970 registers are then clocked as follows.

.. list-table::
   :header-rows: 1
   :widths: 46 14 40

   * - Clock
     - Registers
     - Load enable
   * - behind ``u_datapath_gate``
     - 1,386
     - none, the gate stops them
   * - behind ``u_crossbar_gate``
     - 256
     - none, the gate stops them
   * - behind an inferred gate
     - 904
     - the gate, in place of the multiplexer
   * - free clock, enable multiplexer kept
     - 104
     - groups of fewer than eight registers
   * - free clock, no enable
     - 320
     - they load every cycle (SRAM port registers, valids, counters)

An inferred gate holds exactly what the multiplexer held, so no SRAM enable, valid or request
changes in any cycle.

Top clock tree
~~~~~~~~~~~~~~

The top's tree is built by ``flow/reacher_mud/clock_tree.tcl`` before the tree builder runs. A trunk
of strong buffers runs from the ``clk`` pin along the strip of the top's own logic, branching in
halves and quarters to eight taps, one for each stretch of about 500 um. The tree builder then
clusters each stretch's sinks by location and builds its leaves from ``sg13g2_buf_2``, ``_4`` and
``_8`` only. The partitions' clock pins are driven from the centre of the trunk, about 1.1 ns ahead
of the top's registers. That is about the latency of the partition's own tree as its timing views
give it at the slow corner, since its gates add a stage to the gated branch: 1.29 ns in release
1.2, 1.265 ns in release 1.3, 0.948 ns in release 1.3.1 and 1.172 ns in release 1.3.2. The weight engine's gate feeds registers
over 2.4 mm of the strip, so it is placed in the middle of them and tapped from the root, ahead of
the whole trunk, and its output gets a tree of its own. The divider's gate is tapped from the
trunk's centre and the SRAMs ahead of their stretch's leaves. Each stretch's inferred gates have a
tap of their own beside the register tap. Once the tree is built, ``flow/reacher_mud/clock_balance.tcl``
splits any clock net with more than eight loads and delays every branch of 32 registers or more
that arrives early, a buffer at a time after the branch's driver, so that gated and free registers
arrive together.

Synthesis gives each enable one gate for up to eight registers wherever placement puts them, and
in release 1.2 some weight-engine gates clocked registers up to 2 mm apart and 0.9 ns late. From
release 1.3 every inferred top gate whose registers span more than 300 um (width plus height) is
cloned by location after global placement (``flow/reacher_mud/gate_clones.tcl``). Its registers
are clustered by position while a cluster spans at most 300 um, and each cluster gets a copy of
the gate, with the same clock, enable and test enable, at the middle of its bounding box. A clone
serves at least two registers, since a gate costs about as much as the clock pins of two
registers, so a register left alone joins the nearest cluster. In release 1.2 the gates within
300 um clocked their registers within 0.13 ns of the ungated ones, and every wider one came 0.15
to 0.53 ns late. The clock tree report lists every clone with its sinks and its arrival. The
partition keeps its own tree
structure from release 1.1.1, with the gated branches balanced against the free one under the
same skew bound, the inferred gates' branches among them.

Expected saving
~~~~~~~~~~~~~~~

The estimate takes each group's figures from release 1.1.1's power run at the typical corner. A
scan flip-flop takes about 3.2 uW at its clock pin at 115.2 MHz (28 fJ a cycle) and about 5.8 uW in
all in the partition's pipeline. A leaf buffer (``sg13g2_buf_4``, 8.8 uW) serves about 6.5
registers, so about 1.35 uW a register. While a gate is closed its registers hold their data, so
they save their clock-pin share and their leaf buffers' share. A gate costs about 2 uW at its own
clock pin. The closed share of each gate is its share of the sustained workload's cycles
(``make sram-estimate`` counts it for the RTL gates).

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 18 26

   * - Group
     - Registers
     - Closed share
     - Expected saving
     - Basis
   * - partition, datapath and crossbar gates
     - 1,642
     - about 0.22
     - about 1.6 mW
     - registers x closed share x (3.2 + 1.35) uW
   * - top, inferred gates
     - 4,179
     - about 0.85
     - about 11 mW, less 1.3 mW for the gates
     - registers x 3.2 uW x closed share; the removed multiplexers save a little more
   * - top, weight engine coarse gate
     - 2,100
     - about 0.3
     - about 0.8 mW
     - the inferred gates and leaf buffers behind it, in its closed cycles
   * - top, designed tree
     - -
     - -
     - about 8 mW
     - release 1.1.1's 18.9 mW tree against the 10.9 mW of release 1.1's

Release 1.2's goals were at most 157 mW with the top and 30.5 mW a partition over the whole run.
Release 1.3's goals over the window are given under Power above. The closed shares in the first
table are expectations. The measured shares of the coarse gates come from
``make sram-estimate`` and those of the inferred gates from the sign-off power run's activity, and
both are recorded with the release.

The partition's inferred gates of release 1.3 are priced from release 1.2's own window run
(``release-6-window``) by ``scripts/enable_duty.py``. It traces each gated register's enable in
release 1.2's routed netlist, takes the enable's duty over the window from the power run's
activity, and prices the clock pin and the register's share of its leaf net with the typical
Liberty and the extracted wire. A closed gate saves both while its enable is low, and the gate
itself costs its own clock pin in every cycle. The last column scales the clock pins by the
charge that the power run gives an idle register, about twice the Liberty's clock-pin energy. The
table below is that script's output.

.. list-table::
   :header-rows: 1
   :widths: 16 8 10 16 11 11 9 9 10

   * - Unit
     - Gates
     - Registers
     - Enable duty, mean (range)
     - Clock pins (mW)
     - Leaf nets (mW)
     - Gates (mW)
     - Saving (mW)
     - On the run's charge (mW)
   * - partition top module
     - 1
     - 6
     - 0.00
     - 0.015
     - 0.004
     - 0.003
     - 0.016
     - 0.030
   * - ``u_out``
     - 28
     - 196
     - 0.13 (0.01 to 1.00)
     - 0.414
     - 0.127
     - 0.070
     - 0.471
     - 0.852
   * - ``u_regs``
     - 6
     - 44
     - 0.12 (0.00 to 0.86)
     - 0.095
     - 0.026
     - 0.015
     - 0.106
     - 0.194
   * - ``u_seq``
     - 3
     - 17
     - 0.43 (0.00 to 0.65)
     - 0.023
     - 0.007
     - 0.008
     - 0.023
     - 0.042
   * - ``u_smp``
     - 14
     - 105
     - 0.09 (0.01 to 0.58)
     - 0.233
     - 0.069
     - 0.035
     - 0.267
     - 0.484
   * - ``u_wgt``
     - 65
     - 520
     - 0.01 (0.00 to 0.02)
     - 1.261
     - 0.370
     - 0.163
     - 1.468
     - 2.664
   * - all
     - 117
     - 888
     - 0.06 (0.00 to 1.00)
     - 2.041
     - 0.603
     - 0.294
     - 2.351
     - 4.266

The 888 registers drew 3.79 mW over the window in release 1.2, and 720 of them have an enable
duty below 0.02. The saving on the Liberty's clock-pin energy is 2.35 mW a partition (5.4% of
43.71 mW). The last column cannot hold in full, since its clock-pin part (3.96 mW) exceeds what
the 888 registers drew in all. Capped at that draw, the upper figure is about 3.87 mW (8.9%). The
estimate leaves out the removed multiplexers, the leaf buffers that the tree builder no longer
needs and the shorter wires of the smaller outline, so the 6% goal a partition (2.62 mW) and the
5% goal with the top (9.88 mW, 2.47 mW a partition with the top's own power unchanged) rest on
them in part. The record gives the measured saving beside this table.

SRAM power
~~~~~~~~~~

The sign-off command weighs each SRAM access by the product of the enable pins' probabilities, as if
they were independent, and gives 5.0 mW for a partition's four banks over the workload. ``make
sram-estimate`` runs the workload on the RTL with a counter on every SRAM port and prices each port's
state at each clock edge with the typical Liberty's energy (36.0 pJ a read and 42.3 pJ a write on a
bank port). Over the whole run, the span of release 1.2's figures, it gives about 13 mW for a
partition's banks. Over the sustained window, the span of the command's figure from release 1.3 on, each
bank reads and writes about a thousand words on each port a block and takes about 5.4 mW, so about
21.5 mW a partition. Gating changes no access, so the saving is the same in every figure, and the
power figures of this design are estimates of that kind.

Sizes
-----

The plan estimated both big units before any RTL existed. The first synthesis of each replaced the
estimate, and the floorplans below are derived from the synthesized figures. These are measured
sizes, not targets.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Unit
     - Plan estimate
     - First synthesis
   * - ``mud_part`` (``CMUL_COUNT`` = 3)
     - 17,000 cells
     - 32,492 cells
   * - Weight engine (``mud_weights``)
     - 9,000 cells at four cycles a bin pair
     - about 30,000 cells at six cycles a bin pair

A partition with ``CMUL_COUNT`` = 2 would come nearer the plan's 17,000 cells, but at nine cycles a
sample the RTL takes 2,118 cycles for a block without a weight load and up to 2,285 with one (2,388
and 2,601 in the cycle model). That leaves the readout less than the 350-cycle stall allowance, and
a block during which 256 weight groups are written runs past its period and is dropped (see
Partition processing), so the default stays at three. The engine's estimate did not hold because a
bin pair needs 56 products of up to 18 by 18 bits (Datapath arithmetic, Weight engine). At four
cycles a pair that would take fourteen multipliers, and the engine as built uses ten over six
cycles.

Partition floorplan
-------------------

Utilization is standard-cell area at the start of placement, without fill, taps or decap cells,
over the core area less the SRAMs' area. The project's own floorplan check measures it, and the
target is 52%.

The partition's SRAM (``RM_IHPSG13_2P_512x32_c2_bm_bist``) is 685.49 by 219.77 um. Two lie along the
north edge in R0 and two along the south edge in MX, flush with the west and east edges, so all four
pin rows (Metal2, on the SRAM's south edge in R0) face a central band. The outline follows from the
synthesis of release 1.3.1:

* Synthesis gives 29,911 cells, with the partition's inferred gates. After the swap to scan
  flip-flops and the buffers of the floorplan step, placement starts with 33,522 cells and
  474,611 um2.
* The width stays 1,917.12 um, set by the four SRAMs and their gap. The core stops 0.96 um short of
  the die at the west and east and one row short at the south and north, so that no rail or stripe
  of the grid reaches the edge and becomes a supply pin there. The SRAMs stay flush with the die.
* A row of core (1,915.20 by 3.78 um) is 7,239.5 um2. Each row changes the figure by about 0.4
  point: the cells would take 52.74% of the 899,921 um2 beside the SRAMs at 208 rows (release
  1.3's outline), 52.32% at 209 and 51.90% at 210. The outline is therefore 1,917.12 by 793.80 um
  (210 rows), and the cells take 51.90% of the 914,400 um2 beside the SRAMs. A netlist that moves
  the figure by more than half a point needs a new height (the floorplan check fails first).
  Release 1.3.2's netlist (29,784 cells) starts placement at 51.68% on the same outline.
* Rows are added to or taken from the band between the north and south SRAM rows, not the gap
  between the two SRAMs of a row. The band carries the four-bank read into the crossbar and
  multipliers, and only the partition's height sets the top's outline. The central band between
  the pin rows is 793.80 - 2 x 219.77 = 354.26 um high.
* The gap between the two SRAMs of a row is 546.14 um, which stays inside the 600 um
  TopMetal1-free band (see Top floorplan), so that the top's wires drop straight onto the pins.

The 155 signal pins sit on Metal4 on the south edge, between the two south SRAMs. Their pitch is
3.36 um (seven tracks), the widest whole number of tracks that fits between the SRAMs' 10 um
keep-outs, and the row is centred there (pin centres x 699.84 to 1,217.28 um). West to east the pins run in
the order of the neighbouring units in the top's strip: samples and ``burst_start``, the weight
bus, clock, reset and test, the symbol link, and the register port, each bus LSB first.

The butterfly, crossbars and multipliers sit in the middle of the central band. Each bank's read data
is registered along its own pin row, and the crossbar gets the next cycle to itself, because the
SRAM's clock-to-output is 6.6 ns at the slow corner. That leaves about 1.07 ns for the wire to the
register at the slow corner with OCV and uncertainty. From release 1.3 the layout places every
bank's port A and port B read-data registers by query in the first rows outside the bank's
keep-out, port A nearer the pins, after global placement
(``flow/mud_part/read_registers.tcl``), so that the long wire to the crossbar comes after the
register. In release 1.2 timing-driven placement pulled them towards the crossbar, and the worst
path ran from a bank's read data through 169 fF of wire to its register. The gap between the south SRAMs holds the pin
field and the input and output registers.

Signals route on Metal1 to Metal5. The grid has Metal1 rails, Metal5 stripes, which also cross the
SRAMs' Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``), and TopMetal1 stripes. A band 600 um
wide, centred on the pin field and running the partition's full height, carries no TopMetal1
stripe. The rails and the Metal5 stripes (1.8 um wide, one in the middle of every second row, the
two nets in turn) both run horizontally, so the rows inside the band have no vertical layer on which
to reach the grid. Narrow Metal4 straps (1.0 um wide, one every 12.6 um, VSS and VDD in turn) run the
full height of the partition and carry the rails up to the Metal5 stripes, which the TopMetal1
stripes on either side of the band feed. They cover the whole partition and not only the band,
because their two-cut vias onto the rails also set the drop in the busy rows outside it. Inside the
pin field each strap moves to the midpoint between two pins nearest to its place on the 12.6 um
pitch, since the pins are on Metal4 too. The
partition's supply pins are on TopMetal1.

The partition's timing budget gives the top 60% of the period on every boundary path (5.21 ns of
8.68 ns), because the top carries the long wires. Every partition input and output is registered
next to its pin.

Top floorplan
-------------

The top is a 2:1 rectangle of 4,040.88 by 2,020.44 um (release 1.3: 4,010.64 by 2,005.32 um).
Partitions 0 and 1 form the south row and
partitions 2 and 3 the north row, all in R0, flush with the core's north edge and centred on it from
west to east. The sizes follow from the partition's outline and the top's own logic:

* The core is inset from the die edge by about 20 um on every side for the power ring, rounded to
  the placement grid, so x runs from 20.16 to 4,020.48 um and y from 18.90 to 1,999.62 um.
* The row channel is 37.80 um (ten rows), so the south row starts at y = 1,999.62 - 2 x 793.80 -
  37.80 = 374.22 um.
* The strip below the south row is 355.32 um (94 rows) of core. The top's own logic comes to about
  38,000 cells after synthesis (the weight engine about 30,000 of them) and 43,300 placed, and the
  strip holds them at 60% of its rows, which leaves room for the repeaters of the long wires.
* The height is therefore 2,020.44 um, and a 2:1 outline makes the die 4,040.88 um wide. Each row
  of the partitions adds 7.56 um to the top's height and 15.12 um to its width. The strip keeps its
  374.22 um, since it is set from the top's own logic and not from the partitions.
* Two partitions side by side and the 39.84 um column channel take 2 x 1,917.12 + 39.84 =
  3,874.08 um of the core's 4,000.32 um, so the columns start at x = 83.04 um and 2,040.00 um, with
  about 63 um to spare at either end. Both channels stay within the 40 um limit and hold no cells.

West to east, the strip holds the sub-band registers and the distributor, the weight engine, the
estimate SRAM (784.48 by 191.34 um), the collector, and then the registers, the scheduler and the
plan SRAM (416.64 by 118.78 um) in the east. Both SRAMs sit in R0 against the south partitions'
edge, with their pins facing south into the strip, so east-west traffic passes south of them on
Metal1 to Metal4. The estimate SRAM ends 44 um short of the east pin field (x 1,896.00 to
2,680.48 um), so that it and its TopMetal1 stripes stay clear of the 600 um band over partition 1. With the SRAM centred on the die, the engine lay on both sides of it and its own wires
crowded the channel under the SRAM. West of the SRAM the engine lies in one piece, and the channel
carries only the traffic between the two columns. The pin fields of the south partitions run from
x 768.00 to 1,285.44 um and from 2,724.96 to 3,242.40 um, and the plan SRAM ends flush with the
core's east edge (x 3,573.60 to 3,990.24 um).

The 368 top pins lie on the south edge on Metal4, each interface under the units that serve it:
sub-bands in the west, channel estimates under the estimate SRAM, clock and core reset east of it,
soft symbols up to the end of the east pin field, then AXI4-Lite and test in the east.

Traffic for a north partition climbs to TopMetal1 in the strip, crosses the south partition inside
its 600 um band, and drops onto the north partition's pins in the row channel, with jogs on Metal5
and Metal3. A TopMetal1 wire is 1.64 um wide with 1.64 um spacing, so the top routes
TopMetal1 on its own tracks at 3.28 um. The band then holds 182 wires (600 / 3.28) for the north
partition's 155 pins, which leaves 27 spare. The column channel takes any overflow on Metal2 and
Metal4. TopMetal2 carries power only. It runs east to west over the whole die, feeds the partitions'
TopMetal1 supply pins, and reaches the strip's rails through Metal4 stripes, and a ring at the die's
west and east ends joins it all. Outside the ring and the SRAMs, the top puts no supply on
TopMetal1, so its tracks stay free for the wires that cross the south partitions. The one exception
is the via stacks from the strip's Metal4 stripes up to TopMetal2, which leave a TopMetal1 pad
(1.9 by 2.1 um) every 50.4 um along the strip, below the partitions. Where a corridor climbs in the
strip it can lose about 12 of the band's 182 tracks to them, which still leaves 170 for 155 pins.

Static IR drop is limited to 3% on each rail in all. Because the drops of the two levels add, the
limit is shared as 2.0% inside a partition and 1.0% in the top.

Late kit update
---------------

After first sign-off the kit loses ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``,
``sg13g2_dlygate4sd3_1``, ``sg13g2_buf_1`` and ``sg13g2_inv_1``, and the unit capacitance of Metal1
to Metal5 rises by 12%. The update is applied to a copy of the kit at build time
(``scripts/kit_update.tcl``), and an ECO on the signed-off routed databases absorbs it, the
partition first and then the top against the partition's new timing views. The ECO keeps outlines,
macros, pins and grid, and changes fewer than 5% of each level's instances besides the banned cells.

Each buffer or inverter of drive 1 becomes its drive-2 twin in place, 0.48 um wider. A delay cell
becomes a chain of ``sg13g2_buf_2`` with about its delay at the fast corner, where hold is closed:
two for ``dlygate4sd1``, three for ``sd2`` and six for ``sd3``. Repair then runs on the updated
parasitics with the functional constraints, and hold alone is mended again with the shift and then
the capture constraints. The test modes need their own round because every register runs on
``clk`` there, so an output launched on ``clk_reg`` counts its hold from the later mean arrival of
``clk``. The top's closing round before sign-off ends the same way. The frozen design leaves room for this in two ways. Its setup slack at the slow corner
is kept near 3% of the period (0.26 ns), which the 12% of wire capacitance eats into, and its
standard-cell density stays well below 70% after repair. Density here is the figure that the
partition floorplan starts at 52%, cell area over the core less the SRAMs. The partition ends
routing near 54%, and the swaps add about 1.5 points at either level. Bins next to the partition's
SRAMs, where hold chains gather, fill up first, so the ECO lets only new and resized cells move.

The ECO's steps and its results are given in Reacher-MUD integration notes, Late kit update.
