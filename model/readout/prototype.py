# Prototype low-pass filter

import numpy as np

from .fixed import rhaz, to_unsigned

TAPS = 2048
POINTS = 512
PEAK = 131071
BETA = 6.3


def design(beta=BETA):
    i = np.arange(TAPS)
    ideal = np.sinc((i - (TAPS - 1) / 2) / (POINTS / 2))
    return ideal * np.kaiser(TAPS, beta)


def coefficients(beta=BETA):
    h = design(beta)
    return rhaz(h / h.max() * PEAK)


def response(h, nu):
    # Evaluate |H| at offsets nu (in bins), normalized to the DC gain
    h = np.asarray(h, dtype=np.float64)
    nu = np.atleast_1d(np.asarray(nu, dtype=np.float64))
    i = np.arange(len(h))
    out = np.empty(len(nu))
    for start in range(0, len(nu), 4096):
        part = nu[start:start + 4096]
        out[start:start + 4096] = np.abs(np.exp(-2j * np.pi * np.outer(part, i) / POINTS) @ h)
    return out / h.sum()


def write_hex(path, beta=BETA):
    words = to_unsigned(coefficients(beta), 18)
    with open(path, "w") as out:
        for word in words:
            out.write(f"{word:05x}\n")
