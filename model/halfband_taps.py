#!/usr/bin/env python3
# ============================================================================
# halfband_taps.py : half-band decimator tap design
# ============================================================================

import numpy as np

# ----------------------------------------------------------------------------
# Specification
# ----------------------------------------------------------------------------

SAMPLE_RATE = 50e6
PASS_EDGE   = 10.5e6
STOP_EDGE   = 14.5e6
PAIRS       = 9
SCALE_BITS  = 13

stop_grid = np.linspace(STOP_EDGE / SAMPLE_RATE, 0.5, 4000)
odd_lags  = np.arange(1, 2 * PAIRS, 2)


def response(taps, frequency):
    return 0.5 + 2 * np.cos(2 * np.pi * np.outer(frequency, odd_lags)) @ taps


def stop_gain(taps):
    return np.max(np.abs(response(taps, stop_grid)))


# ----------------------------------------------------------------------------
# Minimax design by reweighted least squares
# ----------------------------------------------------------------------------

# A half-band response is odd-symmetric about a quarter of the sample rate,
# so a stopband fit alone fixes the passband ripple.
basis  = 2 * np.cos(2 * np.pi * np.outer(stop_grid, odd_lags))
target = -0.5 * np.ones_like(stop_grid)
weight = np.ones_like(stop_grid)

for _ in range(400):
    root = np.sqrt(weight)
    taps, *_ = np.linalg.lstsq(basis * root[:, None], target * root, rcond=None)
    error = np.abs(basis @ taps - target)
    weight = weight * error
    weight /= weight.sum()

# ----------------------------------------------------------------------------
# Integer taps: round, then single and paired unit steps while they help
# ----------------------------------------------------------------------------

scale   = 2 ** SCALE_BITS
integer = np.round(taps * scale)
best    = stop_gain(integer / scale)
better  = True

while better:
    better = False
    for first in range(PAIRS):
        for second in range(first, PAIRS):
            for first_step in (-1, 1):
                for second_step in ((-1, 0, 1) if second != first else (0,)):
                    trial = integer.copy()
                    trial[first] += first_step
                    trial[second] += second_step
                    gain = stop_gain(trial / scale)
                    if gain < best - 1e-12:
                        integer, best, better = trial, gain, True

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

pass_grid = np.linspace(0, PASS_EDGE / SAMPLE_RATE, 2000)
ripple    = np.abs(response(integer / scale, pass_grid))

print("h(2t+1) * 2^%d, t = 0..%d:" % (SCALE_BITS, PAIRS - 1))
print("  " + ", ".join("%d" % value for value in integer))
print("stopband above %.1f MHz: %.2f dB" % (STOP_EDGE / 1e6, 20 * np.log10(best)))
print("passband to %.1f MHz: %+.4f to %+.4f dB" % (PASS_EDGE / 1e6, 20 * np.log10(ripple.min()),
                                                  20 * np.log10(ripple.max())))
