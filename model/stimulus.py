# ============================================================================
# stimulus.py : ADC stimulus recipe shared with the testbench
# ============================================================================

import numpy as np

from model import chain

# ----------------------------------------------------------------------------
# Preamble at 50 MS/s
# ----------------------------------------------------------------------------

UPSAMPLE = 32
WAVE_SCALE = 128


def preamble_wave(real, imag):
    """One cyclic period of the preamble, interpolated by 32 in frequency."""
    length = len(real)
    spectrum = np.fft.fft(np.asarray(real) + 1j * np.asarray(imag))
    total = length * UPSAMPLE
    padded = np.zeros(total, dtype=complex)
    half = length // 2
    padded[:half] = spectrum[:half]
    padded[total - half:] = spectrum[half:]
    wave = np.fft.ifft(padded) * UPSAMPLE * WAVE_SCALE
    return chain.round_away(wave.real), chain.round_away(wave.imag)


# ----------------------------------------------------------------------------
# Recipe
# ----------------------------------------------------------------------------

MASK = 0xFFFFFFFF


def xorshift(state):
    state ^= (state << 13) & MASK
    state ^= state >> 17
    state ^= (state << 5) & MASK
    return state


class Stimulus:
    """Integer sample generator, step for step the testbench's."""

    def __init__(self, wave_i, wave_q):
        self.wave_i = [int(v) for v in wave_i]
        self.wave_q = [int(v) for v in wave_q]
        self.noise_state = 0x12345678
        self.dc = 0
        self.noise_gain = 0
        self.tone_word = [0, 0]
        self.tone_phase = [0, 0]
        self.tone_gain = [0, 0]
        self.preamble_word = 0
        self.preamble_gain = 0
        self.preamble_elapsed = 0
        self.preamble_length = 0
        self.echo_delay = [0, 0]
        self.echo_gain = [0, 0]

    def start_preamble(self, word, gain, repeats, echoes=((0, 0), (0, 0))):
        self.preamble_word = word
        self.preamble_gain = gain
        self.preamble_elapsed = 0
        self.preamble_length = repeats * len(self.wave_i)
        self.echo_delay = [echoes[0][0], echoes[1][0]]
        self.echo_gain = [echoes[0][1], echoes[1][1]]

    def next(self):
        total = self.dc

        # Noise, four uniform bytes
        self.noise_state = xorshift(self.noise_state)
        s = self.noise_state
        noise = (s & 0xFF) + ((s >> 8) & 0xFF) + ((s >> 16) & 0xFF) + (s >> 24) - 510
        total += (noise * self.noise_gain) >> 8

        # Tones
        for k in range(2):
            total += (self.tone_gain[k] * chain.COS_TABLE[self.tone_phase[k] >> 22]) >> 13
            self.tone_phase[k] = (self.tone_phase[k] + self.tone_word[k]) & MASK

        # Preamble on its carrier, with up to two delayed copies of itself
        for path in range(3):
            delay = 0 if path == 0 else self.echo_delay[path - 1]
            gain = self.preamble_gain if path == 0 else self.echo_gain[path - 1]
            position = self.preamble_elapsed - delay
            if gain == 0 or position < 0 or position >= self.preamble_length:
                continue
            phase = ((self.preamble_word * position) & MASK) >> 22
            index = position % len(self.wave_i)
            term = (self.wave_i[index] * chain.COS_TABLE[phase]
                    - self.wave_q[index] * chain.COS_TABLE[(phase - 256) & 1023])
            total += ((term >> 13) * gain) >> 15
        if self.preamble_elapsed < self.preamble_length + sum(self.echo_delay):
            self.preamble_elapsed += 1

        return chain.saturate(total, 12)
