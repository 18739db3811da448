#!/usr/bin/env python3
# ============================================================================
# fir_taps.py : FIR1 and FIR2 coefficient design
# ============================================================================

import numpy as np

# ----------------------------------------------------------------------------
# Band edges (MHz)
# ----------------------------------------------------------------------------

PASS_EDGE = 0.5625
FIR1_RATE = 6.25
FIR1_TAPS = 24
FIR1_STOP = 1.1
FIR1_STOP_WEIGHT = 3.0
FIR2_RATE = 3.125
FIR2_TAPS = 8
FIR2_STOP = 1.0
FIR2_STOP_WEIGHT = 3.0
ADC_RATE = 50.0
CIC_RATE = 8
CIC_ORDER = 3
UNITY = 1 << 15
GRID = 4000
PASSES = 80


def response(taps, rate, freq):
    index = np.arange(len(taps))
    return np.abs(np.exp(-2j * np.pi * np.outer(freq, index) / rate) @ taps)


def cic_response(freq):
    x = np.asarray(freq) / ADC_RATE
    with np.errstate(divide="ignore", invalid="ignore"):
        gain = np.abs(np.sin(np.pi * CIC_RATE * x) / (CIC_RATE * np.sin(np.pi * x))) ** CIC_ORDER
    return np.where(x == 0, 1.0, gain)


def symmetric_design(taps, rate, stop_edge, stop_weight, desired, stop_shape):
    """Weighted least squares, reweighted towards equiripple."""
    freq = np.linspace(0, rate / 2, GRID)
    freq = freq[(freq <= PASS_EDGE) | (freq >= stop_edge)]
    passband = freq <= PASS_EDGE
    weight = np.where(passband, 1.0, stop_weight * stop_shape(freq))
    target = np.where(passband, desired(freq), 0.0)
    half = taps // 2
    basis = np.array([2 * np.cos(2 * np.pi * freq / rate * ((taps - 1) / 2 - k)) for k in range(half)]).T
    extra = np.ones_like(freq)
    for _ in range(PASSES):
        root = np.sqrt(weight * extra)
        coef, *_ = np.linalg.lstsq(basis * root[:, None], target * root, rcond=None)
        error = np.abs(basis @ coef - target) * weight
        extra = extra * (error / error.max() + 1e-9)
        extra /= extra.mean()
    return np.concatenate([coef, coef[::-1]])


def quantize(taps):
    """16-bit integers summing to exactly 2^15, the centre pair absorbing the rest."""
    values = np.round(taps / taps.sum() * UNITY).astype(int)
    middle = len(values) // 2
    rest = UNITY - values.sum()
    values[middle - 1] += rest // 2
    values[middle] += rest // 2
    return values


def main():
    fir1 = quantize(symmetric_design(FIR1_TAPS, FIR1_RATE, FIR1_STOP, FIR1_STOP_WEIGHT,
                                     lambda f: np.ones_like(f), lambda f: np.ones_like(f)))

    def fir1_gain(freq):
        return response(fir1 / UNITY, FIR1_RATE, np.atleast_1d(freq))

    # FIR2 flattens the CIC and FIR1 droop and weights its stopband by FIR1
    fir2 = quantize(symmetric_design(FIR2_TAPS, FIR2_RATE, FIR2_STOP, FIR2_STOP_WEIGHT,
                                     lambda f: 1 / (cic_response(f) * fir1_gain(f)), fir1_gain))

    band = np.linspace(0, PASS_EDGE, 500)
    chain = cic_response(band) * fir1_gain(band) * response(fir2 / UNITY, FIR2_RATE, band)
    alias2 = np.linspace(FIR2_RATE / 2 - PASS_EDGE, FIR2_RATE / 2, 500)
    alias1 = np.linspace(FIR1_RATE / 2 - PASS_EDGE, FIR1_RATE / 2, 500)
    rejection2 = fir1_gain(alias2) * response(fir2 / UNITY, FIR2_RATE, alias2)
    rejection1 = fir1_gain(alias1)

    print("FIR1", " ".join(str(v) for v in fir1))
    print("FIR2", " ".join(str(v) for v in fir2))
    print(f"passband ripple with CIC, 0 to {PASS_EDGE} MHz: {20 * np.log10(chain.max() / chain.min()):.3f} dB")
    print(f"alias rejection at FIR1 decimation: {-20 * np.log10(rejection1.max()):.1f} dB")
    print(f"alias rejection at FIR2 decimation: {-20 * np.log10(rejection2.max()):.1f} dB")
    print(f"sum of magnitudes: FIR1 {np.abs(fir1).sum()}, FIR2 {np.abs(fir2).sum()}")


if __name__ == "__main__":
    main()
