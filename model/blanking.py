#!/usr/bin/env python3
# ============================================================================
# blanking.py : hit blanking after a band change, cost and gain
# ============================================================================

import argparse
import math
import time

import numpy as np

from model import chain, neighbour_band as nb, sync

BLANKING = 80
TIMEOUT = 136
FRAME = 1024
DECIMATION = nb.DECIMATION

# ----------------------------------------------------------------------------
# Retune timing, adc cycles of 20 ns and core cycles of 10 ns
# ----------------------------------------------------------------------------

ADC_NS = 20
CORE_NS = 10
CIC_CYCLES = 6
FIFO_CYCLES = (3, 4)
FIR1_CYCLES = (28, 39)
FIR2_CYCLES = (12, 15)
TICK_CYCLES = 10
LOAD_CYCLES = (6.5, 12)

# A slot starts late only behind an earlier sample that arrived late, so the
# lag cannot exceed the spread of the core-side latency. It is still added in
# full on top of the longest latency to keep the bound independent of that
# argument.
LAG_CYCLES = (FIFO_CYCLES[1] - FIFO_CYCLES[0]) + (FIR1_CYCLES[1] - FIR1_CYCLES[0]) + (FIR2_CYCLES[1] - FIR2_CYCLES[0])


def retune_gap():
    """First product on the new word after the newest product of sample j0, in adc cycles."""
    core_short = FIFO_CYCLES[0] + FIR1_CYCLES[0] + FIR2_CYCLES[0] + TICK_CYCLES
    core_long = FIFO_CYCLES[1] + FIR1_CYCLES[1] + FIR2_CYCLES[1] + TICK_CYCLES
    shortest = (ADC_NS * (CIC_CYCLES + LOAD_CYCLES[0]) + CORE_NS * core_short) / ADC_NS
    tight = (ADC_NS * (CIC_CYCLES + LOAD_CYCLES[1]) + CORE_NS * core_long) / ADC_NS
    longest = (ADC_NS * (CIC_CYCLES + LOAD_CYCLES[1]) + CORE_NS * (core_long + LAG_CYCLES)) / ADC_NS
    return shortest, tight, longest


# ----------------------------------------------------------------------------
# Taint of the decimated samples by products of the old word
# ----------------------------------------------------------------------------

def chain_taps(setup):
    fir1 = np.zeros(8 * (len(setup.fir1) - 1) + 1, dtype=np.int64)
    fir1[::8] = setup.fir1
    fir2 = np.zeros(16 * (len(setup.fir2) - 1) + 1, dtype=np.int64)
    fir2[::16] = setup.fir2
    return np.convolve(np.convolve(chain.cic_taps(), fir1), fir2)


def taint_reach(setup, rng, trials):
    """Distances after the change at which a perturbation of the old products is seen.

    The distance runs from the first product on the new word to the newest
    product of a decimated sample. Every product before the change is
    redrawn at full scale in each trial, and the rest are kept.
    """
    span = len(chain_taps(setup))
    change = 2 * span
    count = 4 * span
    seen = np.zeros(count - change, dtype=bool)
    for _ in range(trials):
        base = rng.integers(-32768, 32768, size=count)
        other = base.copy()
        other[:change] = rng.integers(-32768, 32768, size=change)
        first = chain.receive_chain(base, setup.fir1, setup.fir2)[change:]
        second = chain.receive_chain(other, setup.fir1, setup.fir2)[change:]
        seen |= first != second
    return seen, span


def tainted_after(seen, phase):
    """Decimated samples on or after the change that are tainted, for one phase."""
    return int(seen[phase::DECIMATION].sum())


def last_tainted(reach, gap):
    """Largest n for which sample j0 + n is tainted, the change gap products after j0."""
    return (reach + math.ceil(gap)) // DECIMATION


# ----------------------------------------------------------------------------
# Bursts retuned away from their band, before and after blanking
# ----------------------------------------------------------------------------

def first_blanked(ends, change, gap):
    """Window j0 of the timeout, the earliest that the gap allows."""
    offset = int(ends[0])
    return -((offset + math.ceil(gap) - change) // DECIMATION)


def sync_marks(q, rn, hit, hold_peaks, blanked):
    run = np.ones(len(q), dtype=bool)
    return sync.sync_control(q, rn, hit, run, TIMEOUT, hold_peaks, FRAME, blanked)[0]


def retune_bursts(setup, rng, trials_per_pair, gap):
    """Hits and false syncs of neighbour_band's retuned bursts, without and with blanking."""
    totals = dict(bursts=0, hit=0, hit_blanked=0, after_timeout=0, hit_sync0=0,
                  sync0=0, sync0_blanked=0, sync2=0, sync2_blanked=0)
    latest = None
    for tuned, band in nb.pairs():
        for _ in range(trials_per_pair):
            retune_at = int(rng.integers(0, nb.COPIES * nb.PERIOD))
            start, ends, q, rn, hit = nb.burst_windows(setup, rng, tuned, band, retune_at)
            change = start + retune_at
            first = first_blanked(ends, change, gap)
            window = np.arange(len(hit))
            held = (ends >= change) & (ends < start + nb.COPIES * nb.PERIOD + (sync.LENGTH + 16) * DECIMATION)
            blanked = window < first + BLANKING

            # Coarse hits, as neighbour_band counts them
            found = np.nonzero(hit & held)[0]
            totals["bursts"] += 1
            totals["hit"] += len(found) > 0
            totals["hit_blanked"] += bool((hit & held & ~blanked).any())
            totals["after_timeout"] += bool((hit & (window >= first) & (ends < ends[held][-1] + 1)).any())
            if len(found):
                distance = int((ends[found[-1]] - change) // DECIMATION)
                latest = distance if latest is None else max(latest, distance)

            # Sync control from the first tick after the timeout
            for peaks in (0, 2):
                key = f"sync{peaks}"
                synced = len(sync_marks(q[first:], rn[first:], hit[first:], peaks, None)) > 0
                totals[key] += synced
                totals[key + "_blanked"] += len(sync_marks(q[first:], rn[first:], hit[first:], peaks,
                                                           blanked[first:])) > 0
                if peaks == 0:
                    totals["hit_sync0"] += synced and len(found) > 0
    return totals, latest


# ----------------------------------------------------------------------------
# Preamble of the new band arriving around the retune
# ----------------------------------------------------------------------------

ARRIVALS = (-192, 200)


def arrival_trial(setup, rng, old, new, arrival, gaps):
    """First hit and sync marks of a new-band preamble arriving arrival samples after the retune.

    Windows are counted from the first product on the new word, and the
    three copies' matched windows end near arrival + 63, + 127 and + 191.
    """
    change = nb.LEAD + DECIMATION * (-ARRIVALS[0])
    start = change + DECIMATION * arrival + int(rng.integers(0, DECIMATION))
    length = nb.COPIES * nb.PERIOD
    count = max(change, start + length) + nb.TAIL
    samples = nb.noise_term(rng, count, nb.NOISE_GAIN)
    samples += nb.tone_term(setup, new, nb.TONE_GAIN, count, int(rng.integers(0, 1 << 32)))
    samples[start:start + length] += nb.preamble_term(setup, new, nb.PREAMBLE_GAIN, nb.COPIES)
    samples = np.clip(samples, -2048, 2047)

    words = np.full(count, chain.band_word(new), dtype=np.int64)
    words[:change] = chain.band_word(old)
    gap = int(rng.integers(gaps[0], gaps[1] + 1))
    offset = (change - gap) % DECIMATION
    first = (change - gap - offset) // DECIMATION
    r_i, r_q = nb.baseband(setup, samples, words, int(rng.integers(0, 1 << 32)), offset)
    q, rn, hit = sync.metric(r_i, r_q, setup.real, setup.imag, nb.TAU)
    q, rn, hit = q[first:], rn[first:], hit[first:]
    ends = DECIMATION * (first + np.arange(len(hit))) + offset
    distance = (ends - change) // DECIMATION
    blanked = np.arange(len(hit)) < BLANKING

    result = {}
    for name, mask in (("1.3", None), ("1.4", blanked)):
        usable = hit if mask is None else hit & ~mask
        hits = np.nonzero(usable)[0]
        result[name] = dict(hit=int(distance[hits[0]]) if len(hits) else None)
        for peaks in (0, 2):
            marks = sync_marks(q, rn, hit, peaks, mask)
            result[name][peaks] = int(distance[marks[0]]) if marks else None
    return result


def arrival_sweep(setup, rng, trials_per_arrival, gaps):
    pairs = nb.pairs()
    rows = {}
    for arrival in range(ARRIVALS[0], ARRIVALS[1] + 1):
        rows[arrival] = []
        for n in range(trials_per_arrival):
            new, old = pairs[int(rng.integers(0, len(pairs)))]
            rows[arrival].append(arrival_trial(setup, rng, old, new, arrival, gaps))
    return rows


BANDS_OF_ARRIVAL = ((-192, -181), (-180, -117), (-116, -53), (-52, 11), (12, 75), (76, 200))


def share(values, total):
    return f"{100 * values / total:5.1f}%" if total else "    -"


def median(values):
    return f"{int(np.median(values)):4d}" if values else "   -"


def arrival_table(rows):
    """Per band of arrival: hits, syncs and the sync sample after the arrival."""
    lines = []
    for low, high in BANDS_OF_ARRIVAL:
        trials = [(a, r) for a in range(low, high + 1) for r in rows.get(a, [])]
        if not trials:
            continue
        cells = [f"{low:5d} to {high:4d}", f"{len(trials):6d}"]
        for key in ("hit", 0, 2):
            for name in ("1.3", "1.4"):
                found = [r[name][key] - a for a, r in trials if r[name][key] is not None]
                cells.append(f"{share(len(found), len(trials))} {median(found)}")
        lost = [sum(r["1.3"][peaks] is not None and r["1.4"][peaks] is None for _, r in trials) for peaks in (0, 2)]
        cells.append(f"{lost[0]:6d} {lost[1]:6d}")
        lines.append("  ".join(cells))
    return lines


def off_copy(rows):
    """Sync marks that lie more than two samples from a copy's matched window."""
    count = 0
    for arrival, trials in rows.items():
        for r in trials:
            for name in ("1.3", "1.4"):
                for peaks in (0, 2):
                    mark = r[name][peaks]
                    if mark is not None:
                        count += abs((mark - arrival - 4 - 63 + 32) % 64 - 32) > 2
    return count


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def interval(events, trials):
    """Clopper-Pearson interval at 95%, one-sided for no event."""
    if events == 0:
        return f"0 of {trials}, below {nb.upper_bound(0, trials):.1e}"
    high = nb.upper_bound(events, trials, 0.975)
    low = 1 - nb.upper_bound(trials - events, trials, 0.975)
    return f"{events} of {trials}, {100 * low:.1f}% to {100 * high:.1f}%"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trials", type=int, default=1000, help="retuned bursts per pair of bands")
    parser.add_argument("--arrivals", type=int, default=20, help="trials per arrival sample")
    parser.add_argument("--taint", type=int, default=500, help="perturbations of the old products")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    began = time.time()
    setup = nb.Setup()

    # Taint and the retune gap
    seen, span = taint_reach(setup, np.random.default_rng(args.seed), args.taint)
    reach = int(np.nonzero(seen)[0].max())
    counts = [tainted_after(seen, phase) for phase in range(DECIMATION)]
    print(f"taint      chain span {span} products, perturbation seen up to {reach} products after the change")
    for value in sorted(set(counts)):
        phases = [p for p, c in enumerate(counts) if c == value]
        print(f"taint      {value} tainted samples from the change at {len(phases)} decimation phases "
              f"(first sample {phases[0]} to {phases[-1]} products after it)")
    shortest, tight, longest = retune_gap()
    print(f"gap        first new product {shortest:.1f} to {longest:.1f} adc cycles after the newest product "
          f"of j0 ({tight:.1f} with the lag inside the longest latency), lag up to {LAG_CYCLES} core cycles")
    largest = last_tainted(reach, longest)
    print(f"taint      K = ({reach} + {math.ceil(longest)}) // {DECIMATION} = {largest}, "
          f"K = {last_tainted(reach, tight)} for the tight gap and {last_tainted(reach, shortest)} for the shortest")
    print(f"taint      windows from j0 + {largest + sync.LENGTH} are clean, blanking to j0 + {BLANKING - 1}, "
          f"margin {BLANKING - largest - sync.LENGTH} windows, K stays below 17 for gaps up to "
          f"{DECIMATION * 17 - reach - 1} adc cycles")

    # Retuned bursts of neighbour_band
    rng = np.random.default_rng(args.seed)
    totals, latest = retune_bursts(setup, rng, args.trials, longest)
    bursts = totals["bursts"]
    print(f"retune     hits after the retune, 1.3: {interval(totals['hit'], bursts)}, latest {latest} samples after it")
    print(f"retune     hits after the retune, 1.4: {interval(totals['hit_blanked'], bursts)}")
    print(f"retune     hits from the first tick after the timeout, 1.3: {interval(totals['after_timeout'], bursts)}")
    print(f"false sync HOLD.PEAKS 0, 1.3, bursts that hit after the retune: {totals['hit_sync0']}")
    for peaks in (0, 2):
        print(f"false sync HOLD.PEAKS {peaks}, 1.3: {interval(totals[f'sync{peaks}'], bursts)}")
        print(f"false sync HOLD.PEAKS {peaks}, 1.4: {interval(totals[f'sync{peaks}_blanked'], bursts)}")

    # New-band preamble around the retune
    rows = arrival_sweep(setup, rng, args.arrivals, (math.ceil(shortest), math.floor(longest)))
    print("arrival    samples after the retune, share of trials and median sample after the arrival")
    print("arrival    band           trials  hit 1.3     hit 1.4     sync0 1.3   sync0 1.4   "
          "sync2 1.3   sync2 1.4   lost0  lost2")
    for line in arrival_table(rows):
        print(f"arrival    {line}")
    print(f"arrival    sync marks more than two samples off a copy: {off_copy(rows)}")
    print(f"run time {time.time() - began:.0f} s")


if __name__ == "__main__":
    main()
