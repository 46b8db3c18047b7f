# Latency tests

import numpy as np

import chain
from readout import latency

STAGES = [4, 100, 30, 100, 4]
LIMIT = 2400


def test_stage_table():
    rows = latency.table()
    assert [samples for _, samples, _ in rows[:-1]] == STAGES
    assert [cycles for _, _, cycles in rows[:-1]] == [6 * s for s in STAGES]
    assert rows[-1][1] == 2047 and rows[-1][2] is None
    assert latency.output_offset() == sum(STAGES) == 238


def test_total():
    # Two linear-phase filters of 2,048 taps delay by 1,023.5 samples each.
    total = latency.total()
    assert total == sum(STAGES) + 2 * (2048 - 1) // 2 == 2285
    assert total <= LIMIT and LIMIT - total == 115
    assert abs(total / 20e6 - 114.25e-6) < 1e-12


def test_banks_delay_a_tone_by_the_total():
    # The phase of a tone and its slope over frequency both give 2,285 samples.
    eps = np.array([0.0, 0.125])
    f = 77 + eps
    x = chain.tones(f, 8000, 2047 + 256 * 40 + 1, phase=0.7)
    _, words, index = chain.run(x, keep=np.arange(256) == 77)
    lines = np.array([chain.line(words[row], index, f[row]) for row in range(2)])
    phase = np.angle(lines) - 0.7
    phase_error = chain.LINE_ALLOWANCE / np.abs(lines)

    # group delay from the slope, unambiguous within 4,096 samples
    slope = np.angle(np.exp(1j * (phase[0] - phase[1]))) % (2 * np.pi)
    step = 2 * np.pi * 0.125 / 512
    group = slope / step
    print(f"group delay {group:.3f} samples")
    assert abs(group - latency.total()) <= phase_error.sum() / step

    # phase delay at each tone
    for row in range(2):
        residual = np.angle(np.exp(1j * (phase[row] + 2 * np.pi * f[row] * latency.total() / 512)))
        assert abs(residual) <= phase_error[row], f"tone {f[row]}: phase off by {residual:.4f} rad"
