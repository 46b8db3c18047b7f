# Analysis and synthesis banks run back to back

import numpy as np

from readout import bank, prototype

HOP = 256
TAPS = 2048
OUTPUT_OFFSET = 238

# Each measured line may differ from its prediction by 1 LSB. The chain's own rounding is
# about 2.4 LSB rms at the DAC, and a periodic input spreads it over at least 256 lines.
LINE_ALLOWANCE = 1.0


def amplitude_function(nu):
    # zero-phase prototype response
    h = prototype.coefficients().astype(float)
    i = np.arange(TAPS) - (TAPS - 1) / 2
    return np.cos(2 * np.pi * np.outer(np.atleast_1d(nu), i) / 512) @ h


def tones(frequencies, amplitude, length, phase=0.7):
    n = np.arange(length)
    f = np.atleast_1d(frequencies)[:, None]
    return np.round(amplitude * np.cos(2 * np.pi * f * n / 512 + phase)).astype(np.int64)


def run(x, keep=None, record=8192):
    # analyse, keep bins, synthesize
    frames = record // HOP + 8
    ends = TAPS - 1 + HOP * np.arange(frames)
    windows = np.stack([x[:, e - TAPS + 1:e + 1] for e in ends], axis=1)
    X = bank.analysis(windows)
    if keep is not None:
        X = tuple(np.where(keep, part, 0) for part in X)
    y = bank.synthesis_frame(X)

    # place hop t at DAC index S_t = e_t + 238, after the first eight hops
    words, index = [], []
    for t in range(8, frames):
        words.append(bank.synthesis_hop(y[:, t - np.arange(8)]))
        index.append(ends[t] + OUTPUT_OFFSET + np.arange(HOP))
    return X, np.concatenate(words, axis=-1), np.concatenate(index)


def line(words, index, frequency):
    # one spectral line
    return 2 * (words @ np.exp(-2j * np.pi * frequency * index / 512)) / index.size
