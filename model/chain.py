# ============================================================================
# chain.py : NCO, mixer, CIC and FIR stages
# ============================================================================

import numpy as np

# ----------------------------------------------------------------------------
# Arithmetic helpers
# ----------------------------------------------------------------------------


def round_away(values):
    values = np.asarray(values, dtype=float)
    return (np.sign(values) * np.floor(np.abs(values) + 0.5)).astype(np.int64)


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def saturate_array(values, bits):
    top = (1 << (bits - 1)) - 1
    return np.clip(values, -top - 1, top)


def wrap(values, bits):
    values = np.asarray(values, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(values >= 1 << (bits - 1), values - (1 << bits), values)


# ----------------------------------------------------------------------------
# Band plan
# ----------------------------------------------------------------------------


def band_word(band):
    return int(round((2.625 + 1.25 * band) / 50 * 2 ** 32))


# ----------------------------------------------------------------------------
# NCO and mixer
# ----------------------------------------------------------------------------

COS_TABLE = [int(v) for v in round_away(8191 * np.cos(2 * np.pi * np.arange(1024) / 1024))]
SIN_TABLE = [int(v) for v in round_away(8191 * np.sin(2 * np.pi * np.arange(1024) / 1024))]


def mixer(samples, phases):
    """Products of samples and the oscillator at the given 32-bit phases."""
    samples = np.asarray(samples, dtype=np.int64)
    index = (np.asarray(phases, dtype=np.int64) >> 22) & 1023
    cos = np.asarray(COS_TABLE, dtype=np.int64)[index]
    sin = np.asarray(SIN_TABLE, dtype=np.int64)[index]
    out_i = wrap((samples * cos + 512) >> 10, 16)
    out_q = wrap((-(samples * sin) + 512) >> 10, 16)
    return out_i, out_q


# ----------------------------------------------------------------------------
# CIC and FIR stages, evaluated at the full rate
# ----------------------------------------------------------------------------

CIC_RATE = 8
CIC_ORDER = 3


def cic_taps():
    taps = np.ones(1, dtype=np.int64)
    for _ in range(CIC_ORDER):
        taps = np.convolve(taps, np.ones(CIC_RATE, dtype=np.int64))
    return taps


def full_rate_fir(values, taps, spacing):
    """sum(c_k x[n - spacing k]) for every n, zeros before the start."""
    values = np.asarray(values, dtype=np.int64)
    total = np.zeros_like(values)
    for k, c in enumerate(taps):
        shift = k * spacing
        if shift < len(values):
            total[shift:] += int(c) * values[:len(values) - shift]
    return total


def cic(products):
    comb = wrap(full_rate_fir(products, cic_taps(), 1), 25)
    return wrap((comb + 256) >> 9, 16)


def fir(values, taps, spacing):
    return saturate_array((full_rate_fir(values, taps, spacing) + (1 << 14)) >> 15, 16)


def receive_chain(products, fir1_taps, fir2_taps):
    """FIR2 output at every product index; the port takes every 32nd."""
    stage = cic(products)
    stage = fir(stage, fir1_taps, 8)
    return fir(stage, fir2_taps, 16)
