# ============================================================================
# spectrum.py : half-band, FFT and band detector
# ============================================================================

import pathlib
import re

import numpy as np

from model import chain

# ----------------------------------------------------------------------------
# Width of the design
# ----------------------------------------------------------------------------

TOP = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "rxfe.sv"


def design_width():
    """FFT_WIDTH as the top level sets it."""
    found = re.search(r"parameter\s+int\s+FFT_WIDTH\s*=\s*(\d+)", TOP.read_text())
    return int(found.group(1))


FFT_WIDTH = design_width()
POINTS = 1024
BANDS = 8
BIN_CENTRES = [620, 671, 722, 773, 824, 876, 927, 978]


# ----------------------------------------------------------------------------
# Half-band decimator
# ----------------------------------------------------------------------------

HALFBAND_TAPS = [2592, 825, 450, 278, 177, 110, 67, 37, 21]


def round_half_even_shift(values, shift):
    """values / 2^shift rounded half to even, for shift >= 1."""
    values = np.asarray(values, dtype=np.int64)
    low = values >> shift
    rest = values - (low << shift)
    half = 1 << (shift - 1)
    up = (rest > half) | ((rest == half) & (low & 1 == 1))
    return low + up


def halfband(takes, width=FFT_WIDTH, parity=0):
    """Outputs m = 0, 1, ... from takes x[0], x[1], ..., zeros before take 0.

    parity is the count of outputs since reset at output 0, modulo 2, which
    sets the sign of the quarter-rate shift.
    """
    x = np.asarray(takes, dtype=np.int64)
    pad = 40
    xp = np.concatenate([np.zeros(pad, dtype=np.int64), x])
    count = len(x) // 2
    m = np.arange(count)
    base = 2 * m + pad
    s = 25 - width
    total = np.full(count, 1 << (s - 1), dtype=np.int64)
    for t, c in enumerate(HALFBAND_TAPS):
        total += c * (xp[base - 15 + 2 * t] - xp[base - 17 - 2 * t])
    sign = np.where((m + parity) % 2 == 0, 1, -1)
    out_q = chain.saturate_array(-sign * (total >> s), width)
    centre = xp[base - 16]
    if width >= 13:
        real = centre << (width - 13)
    else:
        real = round_half_even_shift(centre, 13 - width)
    out_i = chain.saturate_array(sign * real, width)
    return out_i, out_q


# ----------------------------------------------------------------------------
# FFT
# ----------------------------------------------------------------------------

TWIDDLE = [int(np.floor(8192 * np.cos(2 * np.pi * i / 1024) + 0.5)) for i in range(257)]


def twiddle(e):
    e = np.asarray(e) % 1024
    q = e // 256
    r = e % 256
    table = np.asarray(TWIDDLE, dtype=np.int64)
    t_r = table[r]
    t_c = table[256 - r]
    cos = np.select([q == 0, q == 1, q == 2, q == 3], [t_r, -t_c, -t_r, t_c])
    sin = np.select([q == 0, q == 1, q == 2, q == 3], [t_c, t_r, -t_c, -t_r])
    return cos, sin


def halve(u):
    return (u >> 1) | (u & 1)


def bitrev10(t):
    t = np.asarray(t)
    result = np.zeros_like(t)
    for b in range(10):
        result |= ((t >> b) & 1) << (9 - b)
    return result


def fft_window(re, im, width=FFT_WIDTH):
    """Bins of one window in natural order, as the pipeline gives them."""
    re = np.asarray(re, dtype=np.int64).copy()
    im = np.asarray(im, dtype=np.int64).copy()
    for p in range(1, 6):
        n_block = POINTS // 4 ** (p - 1)
        half = n_block // 2
        quarter = n_block // 4
        re = re.reshape(-1, n_block)
        im = im.reshape(-1, n_block)

        # First butterfly, halved
        a_re = halve(re[:, :half] + re[:, half:])
        a_im = halve(im[:, :half] + im[:, half:])
        b_re = halve(re[:, :half] - re[:, half:])
        b_im = halve(im[:, :half] - im[:, half:])

        # Second butterfly, -j on the lower half of group 1
        out_re = np.empty_like(re)
        out_im = np.empty_like(im)
        for k1, (g_re, g_im) in enumerate(((a_re, a_im), (b_re, b_im))):
            top_re, top_im = g_re[:, :quarter], g_im[:, :quarter]
            low_re, low_im = g_re[:, quarter:], g_im[:, quarter:]
            if k1 == 1:
                low_re, low_im = low_im, -low_re
            base = half * k1
            out_re[:, base:base + quarter] = top_re + low_re
            out_im[:, base:base + quarter] = top_im + low_im
            out_re[:, base + quarter:base + half] = top_re - low_re
            out_im[:, base + quarter:base + half] = top_im - low_im

        # Twiddles
        if p <= 4:
            t = np.arange(n_block)
            k1 = t // half
            k2 = (t % half) // quarter
            n = t % quarter
            cos, sin = twiddle(4 ** (p - 1) * n * (k1 + 2 * k2))
            a, b = out_re, out_im
            new_re = (a * cos + b * sin + 4096) >> 13
            new_im = (b * cos - a * sin + 4096) >> 13
            out_re = chain.saturate_array(new_re, width + p)
            out_im = chain.saturate_array(new_im, width + p)
        re = out_re.reshape(-1)
        im = out_im.reshape(-1)

    order = bitrev10(np.arange(POINTS))
    bins_re = np.empty(POINTS, dtype=np.int64)
    bins_im = np.empty(POINTS, dtype=np.int64)
    bins_re[order] = chain.saturate_array(re, width)
    bins_im[order] = chain.saturate_array(im, width)
    return bins_re, bins_im


# ----------------------------------------------------------------------------
# Band detector
# ----------------------------------------------------------------------------

def bit_length(values):
    values = np.asarray(values, dtype=np.int64)
    result = np.zeros_like(values)
    for b in range(64):
        result = np.where(values >> b != 0, b + 1, result)
    return result


def reciprocal(total, count):
    d = np.where(total == 0, 1, total).astype(np.int64)
    e = bit_length(d) - 1
    i = np.where(e >= 7, d >> np.maximum(e - 7, 0), d << np.maximum(7 - e, 0)) - 128
    tv = np.floor(2 ** 24 / (257 + 2 * i) + 0.5).astype(np.int64)
    n_tv = count * tv
    length = bit_length(n_tv)
    m_r = n_tv >> (length - 16)
    x_r = 32 + e - length
    return m_r, x_r


class Detector:
    """Window control and tables, one call per window in arrival order."""

    def __init__(self, width=FFT_WIDTH):
        self.frac = 32 - 2 * width
        self.power = np.zeros(POINTS, dtype=np.int64)
        self.noise_m = np.zeros(POINTS, dtype=np.int64)
        self.noise_x = np.zeros(POINTS, dtype=np.int64)
        self.fresh = True
        self.count = 0
        self.closed = False
        self.fell = False
        self.fell_before = False
        self.noise_valid = False

    def restart(self):
        self.count = 0
        self.closed = False
        self.fell = False
        self.fell_before = False
        self.fresh = True

    def window(self, bins_re, bins_im, quiet, discard, fell_now, settings):
        """Returns (kind, decision or None, band sums)."""
        shift = settings["avg_shift"]
        limit = 1 << settings["noise_log2"]
        eps = settings["noise_eps"]
        power = bins_re * bins_re + bins_im * bins_im
        self.fell = self.fell or fell_now

        if discard:
            kind = "discard"
            self.count, self.fresh, self.closed = 0, True, False
        elif self.closed and quiet and not self.fell_before:
            kind = "ignore"
        elif self.count > 0 and quiet and self.count < limit:
            kind = "quiet add"
            self.count += 1
        elif self.count > 0:
            kind = "pass"
        elif quiet:
            kind = "quiet first"
            self.count, self.fresh, self.closed = 1, True, False
        elif self.fresh:
            kind = "first"
            self.fresh, self.closed = False, False
        else:
            kind = "average"
            self.closed = False

        if kind == "pass" and quiet:
            self.fell_before = False
        else:
            self.fell_before = self.fell
        if kind == "pass" and quiet:
            self.fell = False

        full = (1 << 32) - 1
        decision, sums = None, None
        if kind == "quiet first":
            self.power = power + eps
        elif kind == "quiet add":
            self.power = np.minimum(self.power + power + eps, full)
        elif kind == "pass":
            self.noise_m, self.noise_x = reciprocal(self.power, self.count)
            self.power = power << self.frac
            self.count, self.fresh, self.closed = 0, quiet, quiet
            self.noise_valid = True
        elif kind in ("first", "average"):
            if kind == "first":
                self.power = power << self.frac
            else:
                self.power = self.power + ((power << self.frac) - self.power >> shift)
            sums = self.band_sums(settings)
            if self.noise_valid:
                decision = masked_decision(sums, settings.get("band_mask", 0xFF))
        return kind, decision, sums

    def band_sums(self, settings):
        s = self.power
        length = bit_length(s)
        big = length > 16
        m_s = np.where(big, s >> np.maximum(length - 16, 0), s)
        s_s = np.where(big, length - 16, 0)
        product = m_s * self.noise_m
        r = self.noise_x + self.frac - 8 - s_s
        z = np.where(r > 0, product >> np.maximum(r, 0), product << np.maximum(-r, 0))
        z = np.minimum(z, (1 << 22) - 1)
        sums = []
        for c in range(BANDS):
            low, high = settings["band_range"][c]
            sums.append(int(z[low:high + 1].sum()) if low <= high else 0)
        return np.array(sums, dtype=np.int64)


def masked_decision(sums, mask):
    """Strongest enabled band, the lower one on a tie, or None with no band enabled."""
    enabled = [(mask >> c) & 1 == 1 for c in range(BANDS)]
    if not any(enabled):
        return None
    return int(np.argmax(np.where(enabled, sums, -1)))


def default_settings():
    return {
        "avg_shift": 2,
        "noise_log2": 3,
        "noise_eps": 1,
        "band_range": [(k - 22, k + 22) for k in BIN_CENTRES],
        "band_mask": 0xFF,
    }
