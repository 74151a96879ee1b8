Partition with CMUL_COUNT 2
===========================

The specification gave two multipliers only the cycle model's figures (2,388 cycles for a block
without a weight load, 2,601 with one), and the reason for keeping three rested on them. We measured
the RTL instead. The partition's unit bench was built with ``CMUL_COUNT`` 2 from the RTL of commit
7082beb, with the bench of commit e0edfe0, and run in all fourteen scenarios with seeds 1 to 6, at
three sample spacings: nine cycles (the top's streams), 10, 10, 10 and 11 cycles in turn (the 10.25
cycles that the cycle model needs for two multipliers) and the bench's own 11. The bench prints the
processing time of every block, the count that ``CYCLES`` keeps the largest of, with the number of
weight groups written during it::

   for gaps in 9,9,9,9 10,10,10,11 11,11,11,11; do
     for seed in 1 2 3 4 5 6; do
       make -C tests/unit/part CMUL_COUNT=2 SEED=$seed PLUSARGS=+gaps=$gaps
     done
   done

The RTL is much faster than the cycle model, because it writes four samples in one stolen cycle
where the model steals one for each sample. At nine cycles a sample a block still fits its
2,304-cycle period, but one with a load takes up to 2,285 of those cycles, and two scenarios fail.
In ``engine`` a whole set and the B of the next (256 groups) are written during blocks 3 and 5,
which run past their period and are dropped in every run. In ``stall``, which holds ``sym_ready``
low for 350 cycles from the end of each block's processing, every readout is cut after the four
pairs in the output queue::

   block 3 dropped
   block 5 dropped
   BLOCKS 9, DROPS 0, OVERRUNS 9, 9 pairs with sym_last

At 10, 10, 10 and 11 cycles every scenario passes in every run, ``stall`` and ``outage`` included.

.. list-table:: Block processing time with ``CMUL_COUNT`` 2, in cycles (84 runs at each spacing)
   :header-rows: 1
   :widths: 22 14 20 24 20

   * - Sample gaps
     - Runs passed
     - Without a weight load
     - With a weight load
     - Blocks dropped
   * - 9, 9, 9, 9
     - 72
     - 2,110 to 2,118
     - 2,173 to 2,285
     - 12, all in ``engine``
   * - 10, 10, 10, 11
     - 84
     - 2,110 to 2,147
     - 2,175 to 2,294
     - none
   * - 11, 11, 11, 11
     - 84
     - 2,110 to 2,112
     - 2,174 to 2,288
     - none

The dropped blocks do not count the one that scenario ``drop`` drops on purpose in each run. The
cycle model gives the stall allowance for two multipliers at 10.25 cycles a sample, which the
documents had only for an output queue of two pairs::

   cd model && python3 -c "import mud_cycles as m; print([m.stall_allowance(2, d, 10.25)[0] for d in (1, 2, 4)])"
   [62, 94, 134]

With a queue of one pair it is 62 cycles, from a processing time of 2,570 cycles with a load, and
the interface states 60. ``CMUL_COUNT`` stays at 3, because two multipliers at the top's rate leave
the readout far less than the 350-cycle stall allowance and drop a block with 256 weight groups. No
top-level run or layout was made with two multipliers, since the top's streams are fixed at nine
cycles a sample.
