Reacher-MUD design review
=========================

The plan of Reacher-MUD was reviewed before any design work by readers who had only the requirements
and the plan. They worked concrete cases through it and reported each fault together with the case
that shows it. Rows R1 to R9 come from that review. Rows C1 to C5 come from a second review of the
revised plan. Row L1 is a fault of the plan that the partition's layout flow showed, and row L2 a
difference between the specification and the RTL that a trial run of the top-level testbench showed.
Rows W1 to W3 are faults that were found on a plan of release 1.1's change to the weight engine (a
weight port per partition and the pass-through of late sets), and rows W4 to W8 are the other
hazards of that change that the release had to settle. Rows V1 to V5 come from a review of the
revised specification by a reader who had no part in the change and was given only the requirements
and the specification. The reader worked concrete cases and reported at most five serious faults.
Rows G1 to G4 are faults found on the plan of release 1.2's power change (clock gates and a designed
top clock tree), and rows P1 to P5 come from a review of the revised specification by a reader who
had no part in that change and was given only the requirements and the specification.
Rows D1 to D5 are faults found on the plan of release 1.3, the power derivative (the partition's
enable registers gated, both outlines cut, power judged over the sustained window), and rows Q1 to
Q5 come from a review of the revised specification by a reader who had no part in that change and
was given only the requirements and the specification.
Each row gives the fix now in the Reacher-MUD specification or interface and the runs or checks that
cover it, and says so where no run covers a case yet. A ``test=`` name is a run of the top-level
testbench, and a scenario is a run of a unit testbench under ``tests/unit``.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 34 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A new weight set of 1,152 words could only be written on the port B cycles that the butterfly
       left free, about 1,140 a block. With burst changes one block apart, pairs 95 to 127 of the
       new burst's first block were weighted with the old W, and nothing flagged it.
     - high
     - Weight words are staged four at a time and written in one stolen cycle, 192 cycles a load.
       B has a current and a next set. A weighting that reaches an unwritten pair waits and counts
       the wait. The set shrank to 768 words (see R2).
     - ``test=consecutive`` against the model. The partition's unit bench scenario ``load`` takes a
       whole set on consecutive cycles during one block and checks that the block ends within its
       period.
   * - R2
     - All four partitions changing burst on one marker, the ordinary MF-TDMA frame, gave one to
       three blocks of stale output on three partitions, and the two halves of the estimate memory
       could not hold four sets.
     - high
     - The second weighting became (x_u - b_uo S_o) / b_uu, so the partition keeps only W and B.
       Bursts last at least two blocks and sets come two block periods ahead. The engine converts
       early sets before the boundary, at six cycles a bin pair. Release 1.0.1 still missed by up
       to 251 cycles on the shared weight bus (run ``release-2``), so each partition now has its own
       weight port and a late set passes through as its entries arrive. The last W group is now in
       place about 1,930 cycles after a boundary behind an old burst, 839 cycles before the
       deadline, and about 1,610 after the first boundary (Reacher-MUD specification, Weight
       engine).
     - ``test=four_on_one`` under the tightest rules (sets two block periods ahead, gaps on
       ``ce_valid``), against the model. It checks the frame margin at every boundary, that
       ``WAITS`` stays zero at every partition, and the frame at the slowest stated estimate rate.
       The engine's unit bench, whose first group of entries is this frame.
   * - R3
     - A north partition's 172 signals had to cross the south partition in a 419 um TopMetal1
       corridor, where 1.64 um width and spacing allow about 128 wires.
     - high
     - The partition has 155 pins (32-bit weight bus, 8-bit register port). A 600 um band without
       TopMetal1 stripes runs its full height, and the top routes TopMetal1 on 3.28 um tracks
       (182 wires), with overflow in the column channel and jogs in the row channel.
     - The top's floorplan check (``make reacher_mud-floorplan-check``), which checks the bands,
       pin order and sides and the supply layers, and the sign-off's routing check of the top
   * - R4
     - A core reset alone in mid-traffic restarted the sample counter mid-block and the estimate
       framing mid-set, so every later boundary missed its marker and every set was split across
       two bursts.
     - high
     - Every sub-band 0 marker clears the counter's low eight bits. After a core reset the
       scheduler and engine stay disarmed until software reloads the plan and arms them, and
       ``ce_last`` frames each set.
     - ``test=resets``, with a core reset alone in mid-traffic, re-arm, and an access in the first cycle
       after the reset ends
   * - R5
     - A boundary written after the counter had passed it, or two entries on one boundary, held up
       the whole plan until the 24-bit counter wrapped, 1.31 s later.
     - medium
     - The compare is a signed 24-bit difference, a passed boundary is flagged and skipped, and
       entries are prefetched so that several with one boundary fire on the same marker.
     - ``test=stale``, with passed boundaries, shared boundaries, and boundaries across the counter's
       wrap and 2^23 ahead
   * - R6
     - ``so_ready`` held low for about 390 cycles let the refill of a block buffer overtake its
       readout, and samples of block N+2 went out as symbols with ``so_valid`` high.
     - medium
     - The readout and refill pointers are compared. On overtake the rest of the block is dropped
       and closed with ``so_last``, and a sticky overrun bit is set. The stall allowance is stated.
     - ``test=overrun``, with ``so_ready`` low for 1,073 cycles, from the first pair of a block
       with a weight load until 600 cycles into its buffer's refill, checking the cut,
       ``so_last``, the status bit and the counters. The partition's unit bench scenario
       ``overrun`` holds ``sym_ready`` low for 900 cycles after a block's processing and checks
       the cut at the partition's pins.
   * - R7
     - The register reset synchronizer ran on the divided clock that its own reset stopped, so a
       register reset never ended, and a core reset froze ``clk_reg``.
     - medium
     - Both resets are synchronized on ``clk``, and the divider is reset only by the synchronized
       register reset. A core reset leaves ``clk_reg`` and ``s_axi_phase`` running, and core
       windows answer SLVERR during it.
     - ``test=resets``, each reset alone in mid-traffic with an access in the first cycle after it,
       and the four-state reset check of every control output (``tests/xcheck``, on the RTL and the
       netlists)
   * - R8
     - The plan's 52% utilization was a figure that no run reports, and the sign-off's own
       utilization counts the SRAMs, which reads 72% for the same outline.
     - medium
     - Utilization is cell area at the start of placement over the core area less the SRAM area,
       measured by the project's own script. The outline is derived by that rule from the first
       synthesis, now 1,917.12 by 797.58 um at 51.8%.
     - The partition's floorplan check (``make mud_part-floorplan-check``), against the figure of
       ``make mud_part-utilization``
   * - R9
     - Arithmetic slips: 152 stolen cycles, not 140. The partition pin table added to 172, not
       173. The two-multiplier rate left no lead for the readout.
     - low
     - Corrected, with the readout's 40-cycle lead in the two-multiplier rate.
     - The model check (``make model``) on the cycle model's counts for ``CMUL_COUNT`` 2, 3 and
       4, and the figure ``block_cycles`` of ``test=workload``
   * - C1
     - An estimate set that came early sent its B while the partition's next B set still held the
       B of a burst that had not begun, and overwrote it.
     - high
     - The hold-off of the next B slot now delays the write of B words into the banks, not their
       transfer. The B words of an early set are staged and written once the slot is free.
     - ``test=early_set``, with two-block bursts on sub-band 0 and every set offered at once, and
       the partition's unit bench scenarios ``early`` and ``engine``, which check that no group
       waits longer than its hold-off needs
   * - C2
     - The set of an entry that was skipped as stale or rejected as a plan error stayed in line, so
       it went to the next entry, and every later burst got the weights of the burst before.
     - high
     - The scheduler reports every fetched entry and its outcome to the engine, which takes the set
       of a skipped or rejected entry through ``ce_last`` and discards it.
     - ``test=rejected``, with two rejected entries, the set of one cut short by an early
       ``ce_last`` and the other's ``ce_last`` missing, and the engine's unit bench
   * - C3
     - An asynchronous reset of one domain could catch a crossing from the other domain half done
       and corrupt the state of the domain that kept running.
     - high
     - Both resets are synchronized on ``clk`` for assertion and release. The synchronizer's output
       blocks every crossing at once, the domain's registers are cleared two cycles later, and at
       release the block lifts two cycles after the reset.
     - ``test=resets``, each reset alone in mid-traffic, and the unit bench of ``mud_clkrst``
       (``tests/unit/top``), which checks the two cycles between block and reset in both
       sequences
   * - C4
     - The ``so_ready`` stall allowance left out the 192 cycles of a weight load, so a stall within
       it could still let the refill overtake the readout of a block that had loaded weights.
     - medium
     - The allowance is restated from the cycle model, as a total stall during one block's readout,
       counted from the block with a weight load.
     - The partition's unit bench scenario ``stall`` holds ``sym_ready`` low for 350 cycles from
       the end of every block's processing and loses no pair. ``test=overrun`` holds ``so_ready``
       low for 3,377 cycles, which cuts two readouts, one of them while its block still waits
       behind the first. No top-level run yet holds a stall of exactly the allowance.
   * - C5
     - A block dropped for running past its period left no trace at the output, so the decoder could
       not tell that a block was missing.
     - medium
     - The partition sends one closing pair (data zero, ``so_last`` high) in its place, counts it
       and sets a sticky bit.
     - ``test=entry_ring``, which holds back the set of one block until its period has passed and
       checks the closing pair, ``DROPS`` and the sticky bit, and the partition's unit bench
       scenario ``drop``
   * - L1
     - The plan put the partition's grid on Metal5 and TopMetal1 only. The Metal1 rails and the
       Metal5 stripes both run horizontally, so the rows between two SRAMs inside the 600 um band
       without TopMetal1 had no path to TopMetal1, and the grid builder refused the grid.
     - high
     - Narrow Metal4 straps, one every 12.6 um over the whole partition, carry the rails up to
       the Metal5 stripes. Inside the pin field each strap runs midway between two pins.
     - The sign-off's grid and ir checks of the partition
   * - L2
     - The engine keeps an entry in its queue of eight until the entry's set is finished, while
       the specification (Scheduler to engine) counts only unresolved entries. With seven rejected
       entries in a row the scheduler stopped fetching early (``PLAN_PTR`` read 13 entries resolved
       where 14 to 16 were expected), and a later entry could then be skipped as stale where the
       specification says it fires.
     - medium
     - The specification takes the RTL's rule, and the RTL is unchanged. An entry stays in the
       engine until it is resolved and its set is finished, so a pass through stale or rejected
       entries waits for their sets, where counting only unresolved entries would leave the engine
       to remember any number of sets to come. The interface now states when a held entry is
       skipped as stale and what the host sees, and shows that a plan without plan errors or
       stale entries never loses a burst this way. The reference model applies the rule.
     - ``test=rejected_run``, with seven rejected entries behind a fired entry twice, which checks
       ``PLAN_PTR`` while the engine is full, the stale skip of the entry on the same boundary and
       the bursts two blocks later. The model check (``make model``) on the same plan
   * - W1
     - A pass-through set cut by DISARM 600 cycles after a block 6 boundary, or with an early or
       missing ``ce_last``, has already put about 50 W groups into the partition, which places
       groups by its own counters. A whole zero set after them left the partition 50 or more bin
       pairs off on every later burst until a core reset, with ``wgt_ready`` stuck low.
     - high
     - The cut set is completed with zero words for exactly the words not yet sent, so the partition
       gets 512 W and 256 B words for that burst. The set counts as discarded and sets the
       partition's bit of ``STATUS.zero_weights``, which marks that burst's weights as invalid.
     - Scenario ``w1`` of the engine's unit bench: DISARM at entry 150 of a pass-through, an early
       ``ce_last`` at entry 100, no ``ce_last`` on entry 255, and DISARM before any word, each
       followed by that partition's next burst checked word by word against the model. It checks
       512 W and 256 B words a burst, real words before the cut and zeros after it, the discard
       count, the framing error and the partition's ``zero_weights`` pulse
   * - W2
     - At a boundary behind an old burst the first late set's W hold-off stops the whole pair
       pipeline until about 305 cycles after the boundary. The plan's figures (streams ending at
       about 520, last W group at about 1,650) hold only at the first boundary of a plan.
     - low
     - The frame is derived cycle by cycle at both kinds of boundary, and the margin is taken from
       boundaries behind an old burst: about 840 to 900 cycles, against 1,157 at the first
       boundary (Reacher-MUD specification, Weight engine).
     - ``test=four_on_one``, which checks the margin at blocks 4 and 6, behind old bursts
   * - W3
     - With eight cycles a bin pair and an entry every second cycle, which the interface allows, the
       next frame's early sets converted about 320 cycles after the next boundary, and every frame
       slipped by about 75 cycles until blocks were dropped.
     - medium
     - The engine stays at six cycles a bin pair, and seven is the ceiling for any later area
       recovery. The interface states the slowest estimate rate that the frame needs, one entry
       every three cycles on average, which leaves 229 cycles before the next boundary for the
       early sets' conversion.
     - ``test=four_on_one`` at the slowest stated rate
   * - W4
     - The set of a stale or rejected entry could reach the head of the stream behind a set that
       passes through, and would pass through to a partition whose burst never started.
     - low
     - No change. A set passes through only when its entry has fired and its burst has started, so
       the set of a stale or rejected entry is taken through its ``ce_last`` and dropped without a
       half or the pipeline.
     - Scenario ``hazards`` of the engine's unit bench: a rejected and a stale entry ahead of and
       between three pass-through sets
   * - W5
     - Two entries for one partition on one boundary, the first of whose sets passes through, could
       send the second set through to the same partition.
     - low
     - No change. The second entry is resolved as dropped, so its set is discarded and counted, and
       only the first set reaches the partition.
     - Scenario ``hazards`` of the engine's unit bench: a second entry of a partition on the
       boundary of a pass-through set, once with its set ahead of the burst start and once after it
   * - W6
     - A long stall on ``ce_valid`` during a pass-through holds the pair pipeline, so a conversion of
       the next frame's early set waits behind it.
     - low
     - No change. The pipeline holds as a whole and never sends a word out of order. A stream to
       another partition goes on, and a partition that reaches an unwritten bin pair waits and
       counts in ``WAITS``.
     - Scenario ``hazards`` of the engine's unit bench, with ``ce_valid`` low for 300 to 700 cycles
       in mid bin pair and ahead of entries 254 and 255 of a pass-through, and ``test=four_on_one``,
       whose source leaves gaps of up to 64 cycles
   * - W7
     - One partition holding ``wgt_ready`` low while others take words could hold their ports too.
     - low
     - No change. Each port has its own allowance. The job that sends to the held partition waits,
       and a pass-through held that way holds the pair pipeline, while a stream to another partition
       goes on. Streams run one at a time on the memory port, so a held stream delays the next
       stream, and a held pass-through holds the estimate stream. Every hold-off of a partition is
       released by time, so each of these delays ends.
     - Scenario ``ports`` of the engine's unit bench: partition 2 holds ``wgt_ready`` low for 6,000
       cycles in its pass-through while partitions 0 and 1 stream (their streams ended 620 and 1,225
       cycles after the burst), and partition 1 holds it for 5,000 cycles in its stream while
       partition 3 passes through (1,212 cycles). A stream behind a held stream is measured there
       and not asserted
   * - W8
     - A core reset in mid pass-through could leave a partial set in a partition.
     - low
     - No change. The partitions are reset with the engine, so both sides lose the partial set, and
       the design stays disarmed until software rearms it.
     - Scenario ``reset`` of the engine's unit bench: a core reset in mid pass-through and another
       during the zero words of a cut set, each followed by an ARM and the next sets checked against
       the model
   * - V1
     - Sets reach the engine one at a time, in plan order, so set N+1 can be taken only once the
       last entry of set N has been. The rule that each set is offered two block periods before its
       burst could not be kept, read as taken, for the third and fourth sets of a boundary or for
       the next frame's early sets, and a source could not be checked against it.
     - high
     - The interface (Channel estimates) states a source contract in its place: bursts of at least
       two blocks, each set ready at the source from two block periods before its burst, and at
       most 768 cycles with ``ce_ready`` high from a set's first entry to its last, gaps on
       ``ce_valid`` included. Under it no partition counts a wait, and the frame derivation in the
       specification rests on it.
     - ``test=four_on_one``, which checks the frame margin at every boundary and that ``WAITS``
       stays zero, with a pass whose source offers each entry three cycles after the one before it
       was taken, whenever it may, the slowest form of the contract
   * - V2
     - A DISARM followed by an ARM while the engine still owes the sets of fired entries, whole or
       zero. An entry fetched again on the same boundary fires again, so a partition could get two
       sets for one burst start and be one set off on every later burst.
     - medium
     - No RTL change. Software writes ARM no sooner than three block periods (6,912 cycles) after
       DISARM, which covers the next marker and the sending of at most four owed sets, bounded from
       the engine's job times at about 6,330 cycles. An earlier ARM is outside the contract, the
       partitions concerned may take a surplus set, and only a core reset brings them back.
     - Scenario ``groups`` of the engine's unit bench disarms with fired entries owed (groups 4 and
       6) and checks every later set word by word. Group 6 arms again only after its sets have gone,
       while group 4 arms 20 to 3,000 cycles after the DISARM, possibly before. The bench resolves
       entries itself and fetches none again, so the surplus set cannot arise there. No run arms
       inside the wait, since that is outside the contract.
   * - V3
     - The ``ce_ready`` rules said that ``ce_ready`` is low while both halves are busy, which
       contradicts a pass-through taking a set with both halves busy, and the list of other cases
       was open.
     - medium
     - The interface (Channel estimates) gives one complete list of the cases in which
       ``ce_ready`` is low, checked against the RTL, and the specification's Weight engine text
       refers to it and limits the wait for a half to sets that need one.
     - ``test=four_on_one``, and scenario ``frame`` of the engine's unit bench, in which sets pass
       through while both halves hold streaming sets
   * - V4
     - Below the stated rate the frame slips, by about 330 cycles a frame at one entry every four
       cycles, and nothing said what the ports and registers then show.
     - medium
     - A source slower than one entry every three cycles is outside the contract. The interface
       states the outcome: weights in place later each frame, a first block that reaches an
       unwritten bin pair waits and counts in ``WAITS``, a block that waits past its period is
       dropped with its closing pair and counted in ``DROPS``, weights never mix, and a later entry
       held by the eight-entry limit can be skipped as stale, so that burst keeps the old weights.
       The specification's table of fixed spacings is the evidence.
     - The spacing measurement (commit 82bcc66, ``test=four_on_one`` with the source at a fixed
       spacing), ``test=late_set`` for a block that waits, ``test=entry_ring`` for a block dropped
       after waiting past its period, and ``test=rejected_run`` for the stale skip of an entry
       held by the limit. No run holds a slow source for many frames.
   * - V5
     - The completion of a cut pass-through was underspecified: what the completed words hold, when
       a DISARM cuts a set whose last entry is in flight, and where completion starts without a
       ``ce_last`` on entry 255.
     - low
     - Every completed word is zero, the gains word included, because the engine forces the words
       to zero rather than computing from zero entries, whose gains would be 0xFFFF. A DISARM cuts
       the set if the engine has not taken its last entry when the DISARM takes effect, and an entry
       transferred in the cycle before is not taken, so both outcomes are allowed and consistent
       (Reacher-MUD interface, Where requests meet). Without a ``ce_last`` on entry 255 completion
       starts at entry 255, and the entries up to the next ``ce_last`` are dropped without holding
       the pipeline.
     - Scenario ``w1`` of the engine's unit bench: DISARM at entry 150, an early ``ce_last`` at
       entry 100, no ``ce_last`` on entry 255, and DISARM before any word, each checked word by
       word with zeros after the cut
   * - G1
     - The sign-off command weighs each SRAM access by the product of the enable pins' probabilities.
       Bank 0's port A reads in about a third of the cycles, but the product gives about 12%, so
       the command's 1.25 mW a bank is far below what the access counts give.
     - high
     - ``make sram-estimate`` counts every port's state at every clock edge on the RTL workload and
       prices it with the typical Liberty. The specification (Power, SRAM power) gives both figures,
       and the release record gives them for every level, before and after. The README marks the
       power figures as estimates.
     - ``make sram-estimate``, release record of release 1.2
   * - G2
     - A coarse gate that closes once its pipeline has drained leaves the last stage's SRAM enables
       as they were, and the free SRAM clock then repeats the last write in every cycle (about
       4.9 mW a bank, 80 pJ a cycle on the estimate memory).
     - high
     - No register behind a coarse gate drives a memory enable, a valid, a strobe or a request.
       Bank enables, valids and requests stay in the partition's sequencer and port registers, and
       the weight engine's slot phase, pair ages, job flags and memory port stay on the free clock.
     - Partition unit bench: no bank read or operation valid behind the closed datapath gate, and the
       gates must stop in every run. Engine unit bench: no pair strobe or request and no pair in
       flight while the gate is closed, and the gate must close. Each check was seen to fail on an
       RTL copy whose gate closes one cycle early.
   * - G3
     - Gating the partition's 980 enable registers removes about 14,000 um2 of multiplexers, and the
       starting utilization in the frozen outline would fall to about 50.3%, outside the 52% target.
     - medium
     - The partition's enable registers stay on multiplexers, and the partition gets only coarse
       gates on its free-running pipeline. Their gating is left for a derivative with a new
       outline (Power, Clock gates).
     - The partition's floorplan check (``make mud_part-floorplan-check``) in every sign-off run
   * - G4
     - The locked top-level testbench cannot reach the gates' hazards: a gate closing while its
       pipeline drains, a clear while a gate is closed, a job in the first cycle after the gate
       closed, each reset alone with gates closed, and the first access after each reset.
     - medium
     - Unit-bench scenarios at each gated unit. The partition's bench runs a second partition with
       its gates held open by ``test_mode`` and compares every output in every cycle.
     - Partition scenarios ``drain``, ``clear``, ``quiet`` and ``drop``; engine scenarios
       ``gate-drain``, ``gate-clear`` and ``gate-reset`` (``make bench-part-unit``, ``make
       bench-weights``, both in CI)
   * - P1
     - The specification's SRAM estimate of 3.3 mW a bank was taken over the whole run. In a block,
       each bank reads and writes about a thousand words on each port, about 4 mW a bank from the
       butterfly passes alone, so the figure understated the sustained power.
     - medium
     - The estimate prices port A and port B at each edge and is given both over the whole run (the
       span of the command's figure, about 13 mW a partition) and over the sustained window (about
       21.5 mW a partition).
     - ``make sram-estimate``
   * - P2
     - The rule for what a gate holds back named only enables, valids, strobes and requests. A
       sample group written on port A while the datapath gate is closed, or a load into the
       estimate memory between computing jobs, would store stale data if its write data or address
       came from a stopped register.
     - high
     - The specification lists the registers behind each coarse gate and those that stay free: the
       sample and weight groups' write paths, the bank port registers, the sequencer and the
       readout, and in the engine the load path, the stream, the pass-through control and queue and
       the memory port. A coarse gate stops its registers only in cycles in which, in the ungated
       design, their new value is never used.
     - Partition unit bench, whose ungated reference partition checks every output in every cycle
       while sample and weight groups are written with the gate closed; the engine's unit bench,
       whose runs check every word at the ports with the gate closing between jobs; the locked
       top-level testbench
   * - P3
     - An inferred gate sits a leaf stage earlier than its registers, but its enable is any logic
       the RTL writes, such as ``so_ready`` straight from its pin into the collector's output
       register, and no timing rule was stated for it.
     - medium
     - Every inferred gate's enable is timed as a clock-gating check at both corners with OCV in every
       mode. The one enable from a pin is ``so_ready``, whose 4.3 ns input delay leaves about 4.3 ns.
     - Sign-off slack check (gating slack) at both levels, frozen and ECO
   * - P4
     - The table of gates counted 211 + 2,100 + 4,192 registers against the top's 5,397, because the
       gates nest, and the expected saving applied a closed share of 0.85 that no run measured.
     - medium
     - The specification states the nesting and each inferred gate's registers by unit. The closed
       shares are expectations, and the measured ones are recorded with the release.
     - ``make sram-estimate`` (coarse gates), the sign-off power run's activity (inferred gates),
       release record of release 1.2
   * - P5
     - The top drove the partitions' clock pins 0.9 ns early, release 1.1.1's partition latency,
       though the partition's gates add a stage to its gated branch. The weight engine's gate feeds
       registers spread over three stretches of the strip, and the plan did not say where it sits.
     - medium
     - The partitions are tapped by the latency of the partition's release 1.2 timing views, and the
       engine's gate is tapped from the trunk with a tree of its own behind it.
     - Flat timing of both levels (``make timing``) and the clock tree report of release 1.2
   * - D1
     - A core cut given as a share of the core (1.5%) and taken from release 1.1.1's cell area
       leaves 51.6%, and the floorplan check's half-point tolerance passes it without notice.
     - medium
     - The cut is counted in rows from the derivative's own synthesis: three rows out of the band,
       1,917.12 by 786.24 um, 51.97% at the start of placement (Partition floorplan).
     - The partition's floorplan check (``make mud_part-floorplan-check``) in every sign-off run,
       and the utilization in the release record
   * - D2
     - Once a window is set, release 1.2's goals of 30.5 and 157 mW would apply to it, and release
       1.2 already misses both there (43.71 and 197.60 mW), so a 6% cut would still fail.
     - medium
     - The window goals (41.09 and 187.72 mW) replace release 1.2's goals in
       ``signoff/mud_part.toml`` and ``signoff/reacher_mud.toml``. The whole-run figures come from
       a second power run without the window, in its own folder, and are recorded only.
     - Both power goals in the release's ``make signoff``; ``make power-whole-run``; the record's
       window and whole-run tables for releases 1.2 and 1.3
   * - D3
     - A cut from the centre gap between the SRAM pairs leaves the partition's height, and with it
       the top's 2:1 outline, as it was, so the top gains nothing and one more strip row would
       break its die-area maximum.
     - low
     - The cut comes from the band between the SRAM rows only. Each row takes 7.56 um off the
       top's height and 15.12 um off its width (Top floorplan).
     - The top's floorplan check (``make reacher_mud-floorplan-check``) and its die-area goal
   * - D4
     - The die-area ranges disagreed: an eight-row cut gives a partition inside its range but a 2:1
       top below the top's minimum.
     - low
     - The ranges are derived together for up to five rows: 1,490,000 to 1,529,100 um2 a
       partition, 7,900,000 to 8,225,650 um2 for the top.
     - Both die-area goals in every sign-off run, frozen and ECO
   * - D5
     - Synthesis puts eight registers behind each gate, so cloning a far-apart gate would leave
       clones of one register (one gate of the weight engine spans 2,051 um).
     - low
     - A clone serves at least two registers, and a register left alone joins its nearest
       cluster (Top clock tree).
     - The top's clock tree report (``make timing``), which lists every gate and clone with its
       sinks and their arrival against the ungated registers
   * - Q1
     - The clone rule can leave a cluster wide. Three registers 1 mm apart end in one cluster, the
       gate as before. Seven registers together and an eighth 1.5 mm away end in one cluster whose
       copy sits in the middle of the box, 750 um from the seven.
     - high
     - The plan's rule of at least two registers a clone stays (row D5), since it bounds the
       count of gates and the leaf load of each. Whether a wide cluster arrives late is measured
       instead. The clock tree report gives
       every gate's and clone's arrival against the ungated registers, and the balance step
       delays any gate whose registers all arrive two steps early. The record lists the widest
       clusters and their arrival.
     - The top's clock tree report in ``make timing``, and sign-off's setup and hold at both levels
       and flat
   * - Q2
     - The expected saving did not reach the 6% goal on its own figures: 2.35 mW is 5.4% of
       43.71 mW, and the upper column (4.27 mW) counts more clock-pin power than the 888 registers
       drew in all.
     - medium
     - The specification gives the range as 5.4% to 8.9%, with the upper figure capped at the
       registers' measured draw, and says that the goals rest in part on the removed
       multiplexers, the freed leaf buffers and the shorter wires. The goals stay, and the measured
       saving is recorded beside the estimate.
     - Both power goals in the release's ``make signoff``, and the record's table of estimate and
       measurement
   * - Q3
     - The window, 68,199 to 213,476 ns, is 7.26 block periods, so the part period at its end moves
       the absolute figure by up to about 2 mW.
     - low
     - None in the design. The window is the one that the testbench prints, and the testbench is
       locked. Release 1.2's baseline and release 1.3 are measured over the same window, so the
       6% and 5% comparisons hold, and the specification names the window.
     - The window figures ``power_from_ns`` and ``power_to_ns`` in every sign-off run, equal for
       both releases
   * - Q4
     - The specification listed the sample and weight write groups, the sequencer and ``u_out`` as
       on the free clock and also behind inferred gates, and still said in two places that gates
       are inferred at the top only.
     - low
     - One table gives the partition's 2,954 registers by clock: 1,386 and 256 behind the coarse
       gates, 888 behind inferred gates, 104 on kept multiplexers and 320 without an enable. The
       Test and Clock gates sections name inferred gates at both levels.
     - The synthesis register table and its clock-gate summary, and the partition's scan check,
       which shifts through every gated register with ``scan_en`` opening the gates
   * - Q5
     - Metal4 straps on a 12.6 um pitch cannot all lie midway between pins on a 3.36 um pitch.
     - low
     - The layout already moves each strap inside the pin field to the nearest midpoint between
       two pins. The specification now says so.
     - DRC, LVS and the IR-drop check of the partition in every sign-off run
