# Analysis and synthesis bank tests

import numpy as np
import pytest

import bounds
import chain
import reference
from readout import bank, prototype

BIN = 77
AMPLITUDE = 8000
OFFSETS = np.arange(-4, 5) / 8
SCALE = 2.0 ** 50

LINE_ALLOWANCE = chain.LINE_ALLOWANCE


def input_allowance(amplitude_sum):
    # input rounding seen in a bin
    return 0.5 * amplitude_sum / 2 ** 22


@pytest.mark.parametrize("b", (BIN, BIN + 1))
def test_analysis_gain_and_rotation(b):
    # A tone at b + eps must give |X[b]| = A |H(eps)| / 2^23 and turn by pi (b + eps) a frame.
    A = 8191
    f = b + OFFSETS
    x = chain.tones(f, A, 2047 + 256 * 40 + 1)
    X, _, _ = chain.run(x, record=256 * 32)
    value = X[0][..., b] + 1j * X[1][..., b]

    # bound |z| by the filter output limit
    limit = bounds.split(67466 * np.sqrt(2)) + input_allowance(np.abs(prototype.coefficients()).sum())
    expected = A * np.abs(chain.amplitude_function(OFFSETS)) / 2 ** 23
    leakage = A * np.abs(chain.amplitude_function(2 * b + OFFSETS)) / 2 ** 23
    error = np.abs(np.abs(value) - expected[:, None])
    assert np.all(error <= limit + leakage[:, None]), f"worst gain error {error.max():.2f}"

    # Two bins each within the limit move the phase step by at most 2 arcsin(limit / |X|), which
    # 2.2 limit / |X| covers for these sizes.
    turn = np.angle(value[:, 1:] / value[:, :-1])
    exact = np.angle(np.exp(1j * np.pi * f))[:, None]
    slip = np.abs(np.angle(np.exp(1j * (turn - exact))))
    assert np.all(slip <= 2.2 * (limit + leakage[:, None]) / np.abs(value[:, 1:]))

    # full scale at a bin centre
    centre = np.abs(value[OFFSETS == 0]).mean()
    print(f"bin {b}: full-scale tone at the centre gives |X| = {centre:.1f}")
    assert abs(centre / 2 ** 15 - 1) < 0.01


def measure(words, index, f):
    return {m: np.abs(chain.line(words, index, f + m)) for m in (-2, -1, 0, 1, 2)}


def test_own_bin_through_both_banks():
    # Keep only the tone's bin: the output is |H(eps)|^2 and images at 2 bins only.
    x = chain.tones(BIN + OFFSETS, AMPLITUDE, 2047 + 256 * 40 + 1)
    _, words, index = chain.run(x, keep=np.arange(256) == BIN)
    H = np.abs(chain.amplitude_function(OFFSETS))
    centre_tone = AMPLITUDE * chain.amplitude_function(0.0)[0] ** 2 / SCALE
    gains = []

    for row, eps in enumerate(OFFSETS):
        level = measure(words[row], index, BIN + eps)
        predicted = {0: AMPLITUDE * H[row] ** 2 / SCALE, -1: 0.0, 1: 0.0}
        for m in (-2, 2):
            image = np.abs(chain.amplitude_function(eps + m))[0]
            predicted[m] = AMPLITUDE * H[row] * image / SCALE
        report = " ".join(f"{m:+d}:{level[m]:.3f}/{predicted[m]:.3f}" for m in level)
        print(f"own bin, eps {eps:+.3f}: {report}")
        for m in level:
            assert abs(level[m] - predicted[m]) <= LINE_ALLOWANCE, f"eps {eps}, line {m}: {report}"

        # both images stay 60 dB under the centre tone
        assert max(level[-2], level[2]) <= centre_tone * 1e-3 + LINE_ALLOWANCE
        gains.append(level[0])

    # ripple and half-bin gain of the pair are twice those of the prototype
    measured = 20 * np.log10(np.array(gains) / AMPLITUDE)
    predicted = 40 * np.log10(H / chain.amplitude_function(0.0)[0])
    slack = 20 * np.log10(1 + LINE_ALLOWANCE / min(gains))
    print(f"pair ripple {np.ptp(measured):.4f} dB (prototype squared {np.ptp(predicted):.4f} dB), "
          f"gain at +-0.5 bin {measured[0] - measured[4]:.4f} and {measured[-1] - measured[4]:.4f} dB "
          f"(predicted {predicted[0] - predicted[4]:.4f} dB)")
    assert abs(np.ptp(measured) - np.ptp(predicted)) <= 2 * slack
    assert abs((measured[0] - measured[4]) - (predicted[0] - predicted[4])) <= 2 * slack


def test_every_bin_through_both_banks():
    # With every bin kept, line m collects sum_b A(nu) A(nu + m) over the bins b near the tone.
    x = chain.tones(BIN + OFFSETS, AMPLITUDE, 2047 + 256 * 40 + 1)
    _, words, index = chain.run(x)
    for row, eps in enumerate(OFFSETS):
        nu = eps + np.arange(-4, 5)
        a = chain.amplitude_function(nu)
        level = measure(words[row], index, BIN + eps)
        predicted = {-1: 0.0, 1: 0.0}
        for m in (-2, 0, 2):
            predicted[m] = AMPLITUDE * abs(np.sum(a * chain.amplitude_function(nu + m))) / SCALE
        report = " ".join(f"{m:+d}:{level[m]:.3f}/{predicted[m]:.3f}" for m in sorted(level))
        print(f"every bin, eps {eps:+.3f}: {report}")
        for m in level:
            assert abs(level[m] - predicted[m]) <= LINE_ALLOWANCE, f"eps {eps}, line {m}: {report}"


def test_polyphase_matches_definition(rng):
    # acc = sum_i h[j + 256 i] y_{t-i}[(j + 256 i) mod 512], word = sat16(R(acc, 18))
    h = prototype.coefficients().tolist()
    history = rng.integers(-(1 << 17), 1 << 17, (3, 8, 512))
    history[1] //= 16

    # align every product's sign to drive the sum past 16 bits
    for i in range(8):
        for j in range(256):
            history[2, i, (j + 256 * i) % 512] = 131071 if h[j + 256 * i] >= 0 else -131072
    hop = bank.synthesis_hop(history)
    clipped = 0
    for row in range(3):
        for j in range(256):
            acc = sum(h[j + 256 * i] * int(history[row, i, (j + 256 * i) % 512]) for i in range(8))
            word = reference.sat(reference.rnd(acc, 18), 16)
            clipped += word != reference.rnd(acc, 18)
            assert hop[row, j] == word, f"frame set {row}, sample {j}"
        for j in (0, 1, 128, 255):
            assert bank.synthesis_sample(history[row], j) == hop[row, j]
    assert clipped > 0
