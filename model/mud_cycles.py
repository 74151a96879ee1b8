"""Cycle model of one partition block period and of the symbol readout against the refill."""

import math

PAIRS = 128
SAMPLES = 256
STAGE_LATENCY = 12
WEIGHTING_LATENCY = 20
WEIGHT_GROUPS = 768 // 4
READOUT_LEAD = 40
REFILL_LATENCY = 3


def phases(cmul_count):
    """(name, work cycles, butterfly phase) in processing order."""
    radix4 = math.ceil(64 * 3 / min(cmul_count, 3)) + STAGE_LATENCY
    radix2 = 64 + STAGE_LATENCY
    weighting = math.ceil(PAIRS * 4 / cmul_count) + WEIGHTING_LATENCY
    fft256 = 4 * radix4
    fft128 = 3 * radix4 + radix2
    return [("fft", fft256, True),
            ("weighting1", weighting, False),
            ("ifft1", fft128, True),
            ("remodulation", fft128, True),
            ("weighting2", weighting, False),
            ("ifft2", fft128, True)]


def schedule(cmul_count, weight_load, sample_period=9):
    """Cycle-by-cycle run of one block's processing from the marker that starts it.

    A sample write steals a cycle in a butterfly phase, and a staged group of four weight words steals
    one cycle in any phase. Returns the phase end times, the stolen cycles and the read-port map.
    """
    plan = phases(cmul_count)
    sample_times = {math.ceil(i * sample_period) for i in range(4 * SAMPLES)}
    groups = WEIGHT_GROUPS if weight_load else 0
    written = 0
    t = 0
    stolen_samples = 0
    ends = {}
    free_read = []
    for name, work, butterfly in plan:
        left = work
        while left > 0:
            # weight words arrive one a cycle, so a group of four is ready every fourth cycle
            group_ready = written < min(groups, t // 4)
            if butterfly and t in sample_times:
                stolen_samples += 1
                free_read.append(True)
            elif group_ready:
                written += 1
                free_read.append(not butterfly)
            else:
                left -= 1
                free_read.append(not butterfly)
            t += 1
        ends[name] = t
    while written < groups:
        if written < t // 4:
            written += 1
        free_read.append(True)
        t += 1
    stolen_weights = written
    return dict(total=t, ends=ends, stolen_samples=stolen_samples, stolen_weights=stolen_weights,
                free_read=free_read, work=sum(work for _, work, _ in plan))


def destroyed_at(pair, period, sample_period):
    """Cycle at which the refill overwrites the first word of a symbol pair."""
    sample = 4 * (pair >> 1) + (pair & 1)
    return period + math.ceil(sample * sample_period) + REFILL_LATENCY


def readout(done, next_block, stall_start, stall_length, fifo_depth=2, bands=4, sample_period=9):
    """Read a block's 128 pairs from `done` on, against the refill that starts one period later.

    The receiver holds so_ready low for stall_length cycles from stall_start. While it is high the
    collector serves this partition one cycle in `bands`. Returns (overtaken pair or None, end time).
    """
    period = math.ceil(SAMPLES * sample_period)
    read = 0
    fifo = 0
    sent = 0
    t = done
    while sent < PAIRS:
        if read < PAIRS and t >= destroyed_at(read, period, sample_period):
            return read, t

        # collector grant
        ready = not (stall_start <= t < stall_start + stall_length)
        if ready and fifo > 0 and t % bands == 0:
            fifo -= 1
            sent += 1

        # read port: free after this block's processing, then only where block N+1 leaves it free
        if read < PAIRS and fifo < fifo_depth:
            if t < period:
                port = True
            else:
                index = t - period
                port = index >= len(next_block["free_read"]) or next_block["free_read"][index]
            if port:
                read += 1
                fifo += 1
        t += 1
    return None, t


def stall_allowance(cmul_count, fifo_depth=2, sample_period=9, bands=4):
    """Largest so_ready low time during the readout of the block with a weight load."""
    loaded = schedule(cmul_count, True, sample_period)
    plain = schedule(cmul_count, False, sample_period)
    period = math.ceil(SAMPLES * sample_period)
    worst = None
    for start in range(loaded["total"], period + 600, 8):
        low, high = 0, 4 * period
        while low < high:
            middle = (low + high + 1) // 2
            overtaken, _ = readout(loaded["total"], plain, start, middle, fifo_depth, bands, sample_period)
            if overtaken is None:
                low = middle
            else:
                high = middle - 1
        if worst is None or low < worst[0]:
            worst = (low, start)
    return worst


def minimum_sample_period(cmul_count, step=0.125):
    """Smallest sample spacing (in steps of a cycle fraction) that leaves the readout its lead."""
    period = 9.0
    while True:
        loaded = schedule(cmul_count, True, period)
        if loaded["total"] + READOUT_LEAD <= SAMPLES * period:
            return period
        period += step


def report():
    rows = []
    for count in (2, 3, 4):
        plain = schedule(count, False)
        loaded = schedule(count, True)
        rows.append((count, plain, loaded))
    return rows


if __name__ == "__main__":
    for count, plain, loaded in report():
        print("CMUL_COUNT %d: phases %s" % (count, ", ".join("%s %d" % (name, work) for name, work, _ in phases(count))))
        print("  block %d cycles (stolen %d), with weight load %d (stolen %d + %d), period 2304" % (
            plain["total"], plain["stolen_samples"], loaded["total"], loaded["stolen_samples"], loaded["stolen_weights"]))
        if loaded["total"] + READOUT_LEAD <= 2304:
            allowance, start = stall_allowance(count)
            print("  so_ready stall allowance %d cycles (worst start %d)" % (allowance, start))
        else:
            period = minimum_sample_period(count)
            print("  overruns at 9 cycles a sample; needs %.3f cycles a sample (%.2f Msample/s)" % (period, 115.2 / period))
            allowance, start = stall_allowance(count, sample_period=period)
            print("  so_ready stall allowance at that rate %d cycles" % allowance)
