"""Block-level model of the top: scheduler, set assignment, partitions and collector."""

import numpy as np

import mud_arith as arith

PARTITIONS = 4
COUNTER_BITS = 24
ENGINE_ENTRIES = 8


def make_entry(block, partition, end=False):
    return ((block << 8) & 0xFFFFFF) | (partition << 24) | (int(end) << 26)


def entry_fields(entry):
    return dict(boundary=entry & 0xFFFFFF, partition=(entry >> 24) & 3, end=(entry >> 26) & 1,
                rejected=(entry & 0xFF) != 0 or (entry >> 27) != 0)


def counter_at(block, sample):
    """Sample counter during a block: the first marker after reset clears it, later ones round it up."""
    return ((block << 8) | sample) & ((1 << COUNTER_BITS) - 1)


def signed24(value):
    value &= (1 << COUNTER_BITS) - 1
    return value - (1 << COUNTER_BITS) if value >> (COUNTER_BITS - 1) else value


def schedule(plan, blocks, arm_block=0, passes=1):
    """Resolve the first pass of the plan ring against the block counter.

    Entries are taken in index order up to the one with the end flag. An entry whose boundary is the
    next block's start fires at that marker, a passed one is stale, and a later one holds the head
    until the counter reaches it. Returns one record per entry in fetch order, with its set index,
    its outcome (fired, stale, rejected or pending) and the block its burst starts in.

    The weight engine holds eight entries until their sets are finished, so an entry is fetched
    only once every fired entry eight or more places before it has started its burst and sent its
    weights. We take the fetch in the block of that burst start. An entry on the block after it
    fires or is skipped depending on when the weights went out, and such a plan is refused.
    """
    records = []
    for ring in range(passes):
        for index, entry in enumerate(plan):
            fields = entry_fields(entry)
            records.append(dict(index=index, entry=entry, set=len(records), outcome=None, start=None,
                                ring=ring, **fields))
            if fields["end"]:
                break

    current = arm_block
    held_until = None
    for position, record in enumerate(records):
        if position >= ENGINE_ENTRIES and records[position - ENGINE_ENTRIES]["outcome"] == "fired":
            held_until = records[position - ENGINE_ENTRIES]["start"]
        if record["rejected"]:
            record["outcome"] = "rejected"
            continue

        # Fetch held back by the engine
        if held_until is not None:
            current = max(current, held_until)
            if signed24(record["boundary"] - counter_at(held_until + 1, 0)) == 0:
                raise ValueError("entry %d: its outcome depends on when the weights of the burst at block %d go out"
                                 % (position, held_until))
        while True:
            next_start = counter_at(current + 1, 0)
            difference = signed24(record["boundary"] - next_start)
            if difference == 0:
                record["outcome"] = "fired"
                record["start"] = current + 1
                break
            if difference < 0:
                record["outcome"] = "stale"
                break
            if current + 1 >= blocks:
                record["outcome"] = "pending"
                break
            current += 1
        if record["outcome"] == "pending":
            for later in records[records.index(record) + 1:]:
                later["outcome"] = "rejected" if later["rejected"] else "pending"
            break
    return records


def bursts_by_partition(records):
    """Partition -> list of (start block, set index), in start order."""
    bursts = {p: [] for p in range(PARTITIONS)}
    for record in records:
        if record["outcome"] == "fired":
            starts = [start for start, _ in bursts[record["partition"]]]
            assert record["start"] not in starts, "two entries for one partition on one boundary"
            bursts[record["partition"]].append((record["start"], record["set"]))
    return bursts


def active_set(bursts, block):
    chosen = None
    for start, set_index in bursts:
        if start <= block:
            chosen = set_index
    return chosen


class Scenario:
    """Inputs of one top-level run and the expected output per band."""

    def __init__(self, name, blocks, plan, noise, ampl, sets, streams):
        self.name = name
        self.blocks = blocks
        self.plan = plan
        self.noise = noise
        self.ampl = ampl
        self.sets = sets
        self.streams = streams

    def expected(self):
        """Per band: first compared block and the list of (so_last, 48-bit pair)."""
        records = schedule(self.plan, self.blocks)
        assert len(self.sets) == len(records), "one estimate set per plan entry"
        bursts = bursts_by_partition(records)
        weights_cache = {}
        result = []
        last_block = self.blocks - 3
        for band in range(PARTITIONS):
            pairs = []
            first = bursts[band][0][0] if bursts[band] else None
            if first is not None:
                for block in range(first, last_block + 1):
                    set_index = active_set(bursts[band], block)
                    if set_index not in weights_cache:
                        s2 = self.noise[records[set_index]["partition"]]
                        words = arith.engine_set(self.sets[set_index], s2)
                        weights_cache[set_index] = arith.weights_from_words(words)
                    samples_i, samples_q = self.streams[band][block]
                    out = arith.process_block(samples_i, samples_q, weights_cache[set_index], self.ampl[band])
                    for n, word in enumerate(arith.pack_pairs(out)):
                        pairs.append((int(n == arith.PAIRS - 1), word))
            result.append((first, pairs))
        return records, result


def collect(expected):
    """Interleave the per-band streams round robin, as the collector does when every band has data."""
    queues = [list(pairs) for _, pairs in expected]
    merged = []
    while any(queues):
        for band in range(PARTITIONS):
            if queues[band]:
                last, word = queues[band].pop(0)
                merged.append((band, last, word))
    return merged


def split_bands(merged):
    """Inverse of collect: the per-band sequences that a checker compares."""
    bands = [[] for _ in range(PARTITIONS)]
    for band, last, word in merged:
        bands[band].append((last, word))
    return bands


def zero_block():
    return np.zeros(arith.BINS, dtype=np.int64), np.zeros(arith.BINS, dtype=np.int64)
