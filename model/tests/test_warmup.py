# Warm-up tests

import numpy as np
import pytest

import detectors
from readout import engine, path

MODULES = 8
HOP = 256
FIRST_OUTPUT = 16 * HOP + 238


def frame_end(origin, m):
    # first frame end of module m
    return origin + (32 * m + 255) % 256


def test_engine_writes_zero_during_warmup():
    F = np.full((3, 2), detectors.centre(50, 777))
    fields = detectors.table(F, C=40000)
    state = detectors.state(F.shape, phi=12345, I=7 << 20, Q=-(5 << 20))
    X = detectors.spectrum(3, [50], (20000, -20000))

    # all modules in warm-up
    nuller, carrier, after = engine.step(X, fields, state, 65536, 4, False, True)
    for comb in (nuller, carrier):
        assert not comb[0].any() and not comb[1].any()
    for name in engine.STATE:
        assert not after[name].any()

    # only module 1 in warm-up
    nuller, carrier, after = engine.step(X, fields, state, 65536, 4, False, np.array([False, True, False]))
    for name in engine.STATE:
        assert not after[name][1].any()
        assert after[name][[0, 2]].all()
    for comb in (nuller, carrier):
        assert not comb[0][1].any() and not comb[1][1].any()
        assert comb[0][[0, 2], 50].all()


def loaded_table():
    writes = []
    for m in range(MODULES):
        for d, (b, C) in enumerate(((40 + m, 30000), (90 + m, 12000))):
            base = (m * 128 + d) * 8
            writes += [(base, detectors.centre(b, 1 << 20)), (base + 1, 50000), (base + 2, 0x3FFFF & -20000),
                       (base + 3, C), (base + 4, 1)]
        writes.append((0x2000 + 16 * m, 12))
    return writes


@pytest.fixture(scope="module")
def adc():
    rng = np.random.default_rng(9)
    samples = 16000
    n = np.arange(samples)[:, None]
    tone = 3000 * np.cos(2 * np.pi * (40.3 + np.arange(MODULES)) * n / 512)
    return np.round(tone + rng.normal(0, 300, (samples, MODULES))).astype(np.int64)


def run(adc, epochs):
    events = path.Events({"epochs": epochs, "allowed": [[0, 0, 1]]})
    sample_path = path.SamplePath(adc.shape[0], events, loaded_table(), MODULES, 2, source=path.Replay(adc))
    return sample_path.run()


def test_dac_words_are_zero_until_the_17th_frame(adc):
    origin = 37
    carrier, nuller = run(adc, [{"begin": 0, "origin": origin}])
    for m in range(MODULES):
        first = frame_end(origin, m) + FIRST_OUTPUT
        for name, words in (("carrier", carrier), ("nuller", nuller)):
            assert not words[:first, m].any(), f"module {m} {name} word before {first}"
            assert words[first:first + 4 * HOP, m].any(), f"module {m} {name} silent after {first}"


def test_reset_restarts_from_a_clean_history(adc):
    # After a second reset the words match a run that starts at that reset.
    begin, origin = 6000, 6123
    both = run(adc, [{"begin": 0, "origin": 37}, {"begin": begin, "origin": origin}])
    alone = run(adc, [{"begin": begin, "origin": origin}])
    for m in range(MODULES):
        first = frame_end(origin, m) + FIRST_OUTPUT
        for name, a, b in zip(("carrier", "nuller"), both, alone):
            assert a[:begin, m].any(), f"module {m} {name} silent before the reset"
            assert not a[origin:first, m].any(), f"module {m} {name} word during warm-up"
            assert np.array_equal(a[first:, m], b[first:, m]), f"module {m} {name} depends on the old epoch"
