#!/usr/bin/env python3
# ============================================================================
# neighbour_band.py : neighbouring-band rejection and coarse hit rate
# ============================================================================

import argparse
import math
import time

import numpy as np

from model import cases, chain, preamble, stimulus, sync

# ----------------------------------------------------------------------------
# Levels of the testbench run mask_held
# ----------------------------------------------------------------------------

PREAMBLE_GAIN = 1400
NOISE_GAIN = 128
TONE_GAIN = 120
COPIES = 3
TAU = 7819
BANDS = 8

PERIOD = 2048
DECIMATION = 32
LEAD = 2 * PERIOD
TAIL = 2 * PERIOD
MASK = 0xFFFFFFFF


class Setup:
    def __init__(self):
        self.real, self.imag = preamble.quantized_preamble()
        self.wave_i, self.wave_q = stimulus.preamble_wave(self.real, self.imag)
        self.fir1, self.fir2 = cases.filter_taps()
        self.energy = int((self.real ** 2 + self.imag ** 2).sum())
        self.cos = np.asarray(chain.COS_TABLE, dtype=np.int64)


# ----------------------------------------------------------------------------
# Stimulus, as the testbench's recipe builds it
# ----------------------------------------------------------------------------

def preamble_term(setup, band, gain, copies):
    position = np.arange(copies * PERIOD, dtype=np.int64)
    phase = ((chain.band_word(band) * position) & MASK) >> 22
    index = position % PERIOD
    term = setup.wave_i[index] * setup.cos[phase] - setup.wave_q[index] * setup.cos[(phase - 256) & 1023]
    return ((term >> 13) * gain) >> 15


def noise_term(rng, count, gain):
    noise = rng.integers(0, 256, size=(count, 4)).sum(axis=1) - 510
    return (noise * gain) >> 8


def tone_term(setup, band, gain, count, start_phase):
    phase = (start_phase + chain.band_word(band) * np.arange(count, dtype=np.int64)) & MASK
    return (gain * setup.cos[phase >> 22]) >> 13


# ----------------------------------------------------------------------------
# Receive chain
# ----------------------------------------------------------------------------

def baseband(setup, samples, words, start_phase, offset):
    """Correlator input for the NCO word of every sample, decimation phase offset."""
    phases = (start_phase + np.concatenate([[0], np.cumsum(words)[:-1]])) & MASK
    product_i, product_q = chain.mixer(samples, phases)
    full_i = chain.receive_chain(product_i, setup.fir1, setup.fir2)
    full_q = chain.receive_chain(product_q, setup.fir1, setup.fir2)
    return full_i[offset::DECIMATION], full_q[offset::DECIMATION]


def metric_value(setup, q, rn):
    """M = abs(P)^2 / (R E_s) as the correlator's 16-bit values give it."""
    return 64.0 * q / np.maximum(rn, 1) / setup.energy


# ----------------------------------------------------------------------------
# Rejection of the neighbouring band
# ----------------------------------------------------------------------------

def rejection(setup, copies=8):
    """Output power of a band k preamble over that of a band k +- 1 preamble, chain tuned to k."""
    rows = []
    for tuned in range(BANDS):
        powers = {}
        for band in (tuned - 1, tuned, tuned + 1):
            if not 0 <= band < BANDS:
                continue
            samples = np.clip(preamble_term(setup, band, PREAMBLE_GAIN, copies), -2048, 2047)
            words = np.full(len(samples), chain.band_word(tuned), dtype=np.int64)
            r_i, r_q = baseband(setup, samples, words, 0, 0)
            steady = slice(PERIOD // DECIMATION, (copies - 1) * PERIOD // DECIMATION)
            powers[band] = float(np.mean(r_i[steady].astype(float) ** 2 + r_q[steady].astype(float) ** 2))
        for band in (tuned - 1, tuned + 1):
            if band in powers:
                rows.append((tuned, band, 10 * np.log10(powers[tuned] / max(powers[band], 1e-12))))
    return rows


# ----------------------------------------------------------------------------
# Coarse hits from a preamble
# ----------------------------------------------------------------------------

def burst_windows(setup, rng, tuned, band, retune_at=None):
    """Burst start, newest product, Q, Rn and coarse hit of every window.

    The chain is tuned to band from the start and to tuned from retune_at
    on, or to tuned throughout when retune_at is None.
    """
    start = LEAD + int(rng.integers(0, PERIOD))
    length = COPIES * PERIOD
    count = start + length + TAIL
    samples = noise_term(rng, count, NOISE_GAIN)
    samples += tone_term(setup, tuned, TONE_GAIN, count, int(rng.integers(0, 1 << 32)))
    samples[start:start + length] += preamble_term(setup, band, PREAMBLE_GAIN, COPIES)
    samples = np.clip(samples, -2048, 2047)

    words = np.full(count, chain.band_word(tuned), dtype=np.int64)
    if retune_at is not None:
        words[:start + retune_at] = chain.band_word(band)
    offset = int(rng.integers(0, DECIMATION))
    r_i, r_q = baseband(setup, samples, words, int(rng.integers(0, 1 << 32)), offset)
    q, rn, hit = sync.metric(r_i, r_q, setup.real, setup.imag, TAU)
    ends = DECIMATION * np.arange(len(hit)) + offset
    return start, ends, q, rn, hit


def burst_trial(setup, rng, tuned, band, retune_at=None):
    """Hits of the windows that hold any sample of a preamble burst.

    Gives the number of hits, their distances from the retune in decimated
    samples and the largest metric.
    """
    start, ends, q, rn, hit = burst_windows(setup, rng, tuned, band, retune_at)
    length = COPIES * PERIOD
    held = (ends >= start) & (ends < start + length + (sync.LENGTH + 16) * DECIMATION)
    if retune_at is not None:
        held &= ends >= start + retune_at
    found = np.nonzero(hit & held)[0]
    after = [] if retune_at is None else ((ends[found] - start - retune_at) // DECIMATION).tolist()
    return len(found), after, float(metric_value(setup, q[held], rn[held]).max()), int(held.sum())


def pairs():
    return [(tuned, band) for tuned in range(BANDS) for band in (tuned - 1, tuned + 1) if 0 <= band < BANDS]


def upper_bound(events, trials, confidence=0.95):
    """One-sided Clopper-Pearson bound on a rate, from events in trials."""
    def tail(rate):
        terms = [math.exp(math.lgamma(trials + 1) - math.lgamma(k + 1) - math.lgamma(trials - k + 1)
                          + k * math.log(rate) + (trials - k) * math.log1p(-rate)) for k in range(events + 1)]
        return sum(terms)

    low, high = events / trials, 1.0
    for _ in range(100):
        middle = (low + high) / 2
        if tail(middle) > 1 - confidence:
            low = middle
        else:
            high = middle
    return high


def hit_rate(setup, rng, trials_per_pair, retune=False):
    bursts = windows = bursts_hit = hits = 0
    largest = 0.0
    distances = []
    for tuned, band in pairs():
        for _ in range(trials_per_pair):
            retune_at = int(rng.integers(0, COPIES * PERIOD)) if retune else None
            found, after, value, held = burst_trial(setup, rng, tuned, band, retune_at)
            bursts += 1
            windows += held
            hits += found
            bursts_hit += found > 0
            largest = max(largest, value)
            distances += after
    return bursts, bursts_hit, windows, hits, largest, distances


def own_band_rate(setup, rng, trials):
    detected = 0
    for n in range(trials):
        tuned = n % BANDS
        found, _, _, _ = burst_trial(setup, rng, tuned, tuned)
        detected += found > 0
    return detected, trials


# ----------------------------------------------------------------------------
# Case mask_held: band 5 copies with the chain retuned from band 5 to band 6
# ----------------------------------------------------------------------------

def mask_held_retunes(setup, step):
    """Hits after a retune from 5 to 6 at each step through the late band 5 copies."""
    _, segments = cases.read_case("mask_held")
    samples, _, _ = cases.play(segments, (setup.wave_i, setup.wave_q))
    starts = np.cumsum([0] + [s["samples"] for s in segments])
    first, last = starts[6] - PERIOD, starts[7] + PERIOD
    part = samples[first:last]
    results = []
    for retune_at in range(PERIOD, starts[7] - first, step):
        words = np.where(np.arange(len(part)) < retune_at, chain.band_word(5), chain.band_word(6))
        for offset in (0, DECIMATION // 2):
            r_i, r_q = baseband(setup, part, words, 0, offset)
            _, _, hit = sync.metric(r_i, r_q, setup.real, setup.imag, TAU)
            ends = DECIMATION * np.nonzero(hit)[0] + offset
            after = ((ends[ends >= retune_at] - retune_at) // DECIMATION).tolist()
            results.append((retune_at + first - starts[6], offset, after))

    # The same copies with the chain on band 6 throughout
    words = np.full(len(part), chain.band_word(6), dtype=np.int64)
    steady = 0
    for offset in range(DECIMATION):
        r_i, r_q = baseband(setup, part, words, 0, offset)
        steady += int(sync.metric(r_i, r_q, setup.real, setup.imag, TAU)[2].sum())
    return results, steady


def mask_held_bench(setup, lead, spread):
    """Hits after the retune placed as in the testbench run, for every decimation phase.

    The retune's first product on band 6 comes lead products after the
    newest product of the first window of the late copies that hits on band
    5. Gives, per decimation phase, the windows that hit after the retune,
    counted from that first window.
    """
    _, segments = cases.read_case("mask_held")
    samples, _, _ = cases.play(segments, (setup.wave_i, setup.wave_q))
    starts = np.cumsum([0] + [s["samples"] for s in segments])
    first, last = starts[6] - PERIOD, starts[7] + PERIOD
    part = samples[first:last]
    found = {}
    for offset in range(DECIMATION):
        words = np.full(len(part), chain.band_word(5), dtype=np.int64)
        r_i, r_q = baseband(setup, part, words, 0, offset)
        hits = np.nonzero(sync.metric(r_i, r_q, setup.real, setup.imag, TAU)[2])[0]
        window = int(hits[DECIMATION * hits + offset >= PERIOD][0])
        for shift in range(-spread, spread + 1):
            retune_at = DECIMATION * window + offset + lead + shift
            words[retune_at:] = chain.band_word(6)
            r_i, r_q = baseband(setup, part, words, 0, offset)
            hits = np.nonzero(sync.metric(r_i, r_q, setup.real, setup.imag, TAU)[2])[0]
            after = tuple(int(j) - window for j in hits if DECIMATION * j + offset >= retune_at)
            found.setdefault(after, []).append((offset, shift))
    return found


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trials", type=int, default=500, help="bursts per pair of tuned and neighbouring band")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    began = time.time()
    setup = Setup()
    rng = np.random.default_rng(args.seed)

    # Rejection
    rows = rejection(setup)
    for tuned, band, value in rows:
        print(f"rejection  tuned {tuned}  preamble {band}  {value:6.2f} dB")
    print(f"rejection  worst {min(r[2] for r in rows):.2f} dB, best {max(r[2] for r in rows):.2f} dB")

    # Hits on the tuned band, as a control
    detected, total = own_band_rate(setup, rng, 8 * 25)
    print(f"own band   {detected} of {total} bursts give a coarse hit")

    # Hits from the neighbouring band, steady tuning
    bursts, bursts_hit, windows, hits, largest, _ = hit_rate(setup, rng, args.trials)
    print(f"neighbour  {bursts_hit} of {bursts} bursts and {hits} of {windows} windows hit, "
          f"largest metric {largest:.4f} against {TAU * 16 / setup.energy:.4f}")
    print(f"neighbour  95% upper bounds: {upper_bound(bursts_hit, bursts):.2e} per burst, "
          f"{upper_bound(hits, windows):.2e} per window")

    # Neighbouring band reached by a retune during the burst
    bursts, bursts_hit, windows, hits, largest, distances = hit_rate(setup, rng, max(args.trials // 5, 1), retune=True)
    latest = max(distances) if distances else None
    print(f"retune     {bursts_hit} of {bursts} bursts hit after a retune away from the preamble's band, "
          f"latest hit {latest} samples after the retune")

    # The case of the testbench
    results, steady = mask_held_retunes(setup, 64)
    with_hit = [r for r in results if r[2]]
    print(f"mask_held  band 5 copies, chain on band 6 throughout: {steady} hits over 32 decimation phases")
    print(f"mask_held  retune 5 to 6: {len(with_hit)} of {len(results)} retune points give a hit, "
          f"latest {max(max(r[2]) for r in with_hit)} samples after the retune")
    found = mask_held_bench(setup, 463, 8)
    for after, where in sorted(found.items()):
        print(f"bench      retune 463 +- 8 products after the first band 5 hit: windows {list(after)} "
              f"after it hit on band 6, at {len(where)} of {sum(len(w) for w in found.values())} placements")
    print(f"run time {time.time() - began:.0f} s")


if __name__ == "__main__":
    main()
