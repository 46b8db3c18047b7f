# Detector engine tests

import numpy as np

import bounds
import detectors
import reference
from readout import bank, engine, prototype

ONE = 65536
TOP = (1 << 31) - 1
BOTTOM = -(1 << 31)


def random_module(rng, count):
    # shared, edge, disabled and out-of-range detectors
    bins = rng.choice([1, 2, 77, 77, 77, 128, 254, 255], count)
    F = bins * (1 << 23) + rng.integers(-(1 << 22), 1 << 22, count)
    F[:3] = [rng.integers(0, 1 << 22), (255 << 23) + (1 << 22), (1 << 32) - 1]
    fields = {
        "F": F,
        "Kre": rng.integers(-(1 << 17), 1 << 17, count),
        "Kim": rng.integers(-(1 << 17), 1 << 17, count),
        "C": rng.integers(0, 1 << 16, count),
        "enable": (rng.random(count) < 0.85).astype(np.int64),
    }
    fields["C"][3:6] = 65535
    return fields


def test_step_matches_definition(rng):
    modules, count = 4, 24
    per_module = [random_module(rng, count) for _ in range(modules)]
    fields = {name: np.stack([m[name] for m in per_module]) for name in engine.FIELDS}
    state = engine.empty_state((modules, count))
    state["I"][:] = rng.integers(BOTTOM, TOP, (modules, count))
    state["Q"][:] = rng.integers(BOTTOM, TOP, (modules, count))
    state["phi"][:] = rng.integers(0, 1 << 24, (modules, count))
    states = [list(zip(*(state[n][m].tolist() for n in engine.STATE))) for m in range(modules)]

    for frame in range(6):
        X = tuple(rng.integers(-(1 << 17), 1 << 17, (2, modules, 256)))
        r = int(rng.choice([0, 2048, 40000, ONE]))
        gain = rng.integers(0, 15, modules)
        frozen = rng.random(modules) < 0.3
        nuller, carrier, state = engine.step(X, fields, state, r, gain, frozen, False)

        for m in range(modules):
            table = [(int(per_module[m]["F"][d]), (int(per_module[m]["Kre"][d]), int(per_module[m]["Kim"][d])),
                      int(per_module[m]["C"][d]), int(per_module[m]["enable"][d])) for d in range(count)]
            bins = reference.pairs(X[0][m], X[1][m])
            expected = reference.engine_frame(bins, table, states[m], r, int(gain[m]), bool(frozen[m]))
            assert reference.pairs(*(part[m] for part in nuller)) == expected[0], f"frame {frame} nuller"
            assert reference.pairs(*(part[m] for part in carrier)) == expected[1], f"frame {frame} carrier"
            got = list(zip(*(state[n][m].tolist() for n in engine.STATE)))
            assert got == expected[2], f"frame {frame} module {m} state"
            states[m] = expected[2]


def one_detector(rows, phi=0, I=0, Q=0, C=0, b=77):
    fields = detectors.table(np.full((rows, 1), detectors.centre(b)), C=C)
    return fields, detectors.state((rows, 1), phi=phi, I=I, Q=Q)


def test_integrators_saturate_at_both_rails():
    # P = +-(2^17 - 1) or -2^17 at gain 14 drives I and Q into the rails.
    start = np.array([[TOP - 100], [0], [BOTTOM + 100], [-1], [0]])
    value = np.array([131071, 131071, -131072, -131072, -131072])
    fields, state = one_detector(5, I=start, Q=-start - 1)
    X = (np.zeros((5, 256), dtype=np.int64), np.zeros((5, 256), dtype=np.int64))
    X[0][:, 77] = value
    _, _, after = engine.step(X, fields, state, ONE, 14, False, False)

    step = value << 14
    expected = np.clip(start[:, 0] + step, BOTTOM, TOP)
    assert after["I"][:, 0].tolist() == expected.tolist()
    assert after["I"][:, 0].tolist() == [TOP, 131071 << 14, BOTTOM, BOTTOM, BOTTOM]
    assert after["Q"][:, 0].tolist() == (-start[:, 0] - 1).tolist()

    # the imaginary part reaches the rails the same way
    X = (np.zeros((5, 256), dtype=np.int64), np.zeros((5, 256), dtype=np.int64))
    X[1][:, 77] = value
    _, _, after = engine.step(X, fields, state, ONE, 14, False, False)
    assert after["Q"][:, 0].tolist() == np.clip(-start[:, 0] - 1 + step, BOTTOM, TOP).tolist()


def test_gain_shift():
    fields, state = one_detector(2, I=1000, Q=-1000)
    X = detectors.spectrum(2, [77], (12345, -321))
    for gain in (0, 1, 7, 14):
        _, _, after = engine.step(X, fields, state, ONE, gain, False, False)
        assert after["I"][:, 0].tolist() == [1000 + (12345 << gain)] * 2
        assert after["Q"][:, 0].tolist() == [-1000 + (-321 << gain)] * 2

    # gain per module
    _, _, after = engine.step(X, fields, state, ONE, np.array([0, 14]), False, False)
    assert after["I"][:, 0].tolist() == [1000 + 12345, 1000 + (12345 << 14)]


def test_freeze_holds_the_integrators_but_not_the_phase():
    F = detectors.centre(77, 12345)
    fields = detectors.table(np.full((2, 1), F))
    state = detectors.state((2, 1), phi=100, I=5 << 14, Q=-(3 << 14))
    X = detectors.spectrum(2, [77], (30000, 20000))
    nuller, _, after = engine.step(X, fields, state, ONE, 5, np.array([True, False]), False)
    assert (after["I"][0, 0], after["Q"][0, 0]) == (5 << 14, -(3 << 14))
    assert after["I"][1, 0] != 5 << 14
    assert after["phi"][:, 0].tolist() == [(100 + F) % (1 << 24)] * 2

    # the frozen nuller still comes from the held value
    cs, sn = reference.nco(((100 + 2048) >> 12) % 4096)
    product = reference.cmul((5, -3), (cs, sn))
    assert (nuller[0][0, 77], nuller[1][0, 77]) == (reference.rnd(product[0], 16), reference.rnd(product[1], 16))


def test_nuller_amplitude_is_a_floor_shift():
    # At phi = 0 and full ramp, the nuller bin equals N = I >> 14 exactly.
    values = np.array([0, 1, -1, 16383, 16384, -16384, -16385, 123456789, -123456789, TOP, BOTTOM])
    rows = values.size
    fields, state = one_detector(rows, I=values[:, None], Q=-values[:, None] - 1)
    nuller, _, _ = engine.step(detectors.spectrum(rows), fields, state, ONE, 0, True, False)
    assert nuller[0][:, 77].tolist() == [v // 16384 for v in values.tolist()]
    assert nuller[1][:, 77].tolist() == [(-v - 1) // 16384 for v in values.tolist()]
    assert nuller[0][:, 77].max() == 131071 and nuller[0][:, 77].min() == -131072


def test_bin_sums_saturate():
    # Three detectors in one bin add exactly and clip only at the end.
    F = np.array([[detectors.centre(40, -1000), detectors.centre(40, 2000), detectors.centre(40, 0),
                   detectors.centre(41)]])
    fields = detectors.table(F)
    for level, expected in ((20000, 60000), (60000, 131071), (-60000, -131072)):
        state = detectors.state(F.shape, I=level << 14, Q=0)
        nuller, _, _ = engine.step(detectors.spectrum(1), fields, state, ONE, 0, True, False)
        assert nuller[0][0, 40] == expected
        assert nuller[0][0, 41] == level
        assert nuller[0][0, 0] == 0 and nuller[1][0, 0] == 0


def test_disabled_and_out_of_range_detectors():
    F = np.array([[detectors.centre(10), (1 << 22) - 1, (255 << 23) + (1 << 22), detectors.centre(10)]])
    fields = detectors.table(F, C=40000)
    fields["enable"][0, 3] = 0
    state = detectors.state(F.shape, phi=777, I=1 << 20, Q=1 << 20)
    X = detectors.spectrum(1, [0, 10, 255], (5000, 5000))
    nuller, carrier, after = engine.step(X, fields, state, ONE, 3, False, False)
    for name in engine.STATE:
        assert after[name][0, 1:].tolist() == [0, 0, 0]
    assert after["phi"][0, 0] != 0
    for comb in (nuller, carrier):
        nonzero = np.flatnonzero(comb[0][0] | comb[1][0])
        assert nonzero.tolist() == [10]


def test_full_scale_carrier_bin():
    # C = 65,535 at full ramp gives 2 x 65,535 on the cosine and sine axes.
    fields, state = one_detector(3, phi=np.array([[0], [1024 << 12], [2048 << 12]]), C=65535)
    _, carrier, _ = engine.step(detectors.spectrum(3), fields, state, ONE, 0, True, False)
    assert carrier[0][:, 77].tolist() == [131070, 0, -131070]
    assert carrier[1][:, 77].tolist() == [0, 131070, 0]


def test_full_scale_carrier_is_synthesized_without_clipping():
    # A carrier at C = 65,535 must pass the merge and inverse transform unclipped at any phase.
    # Bins 127 and 129 put nearly the whole bin into one merge output.
    bins = np.array([2, 6, 77, 78, 127, 128, 129])
    F = (bins * (1 << 23) + (1 << 19))[:, None]
    fields = detectors.table(F, C=65535)
    state = detectors.state(F.shape)
    clipped, largest = {}, 0
    basis = np.exp(2j * np.pi * np.outer(np.arange(512), np.arange(256)) / 512)
    for frame in range(32):
        _, carrier, state = engine.step(detectors.spectrum(bins.size), fields, state, ONE, 0, True, False)
        merged = bank.merge(carrier)
        largest = max(largest, np.abs(merged).max())
        frames = bank.synthesis_frame(carrier)
        for row, b in enumerate(bins):
            Y = carrier[0][row] + 1j * carrier[1][row]
            exact = np.real(basis @ Y) / 2
            error = np.abs(frames[row] - exact).max()
            if error > bounds.merge(Y):
                clipped.setdefault(int(b), []).append((frame, round(float(error))))
    report = {b: f"{len(v)} of 32 frames, worst error {max(e for _, e in v)}" for b, v in clipped.items()}
    assert not clipped, f"full-scale carrier clipped in bins {report}"

    # try every NCO phase in the bins next to 128, where the merge comes closest to the rail
    cs, sn = engine.nco_tables()
    bin_re = reference_carrier(cs)
    bin_im = reference_carrier(sn)
    for b in range(120, 137):
        Y = (np.zeros((cs.size, 256), dtype=np.int64), np.zeros((cs.size, 256), dtype=np.int64))
        Y[0][:, b], Y[1][:, b] = bin_re, bin_im
        merged = bank.merge(Y)
        largest = max(largest, np.abs(merged).max())
    print(f"full-scale carrier: largest merge output {largest}")
    assert largest < (1 << 17) - 1


def reference_carrier(table):
    # c_d of C = 65,535 at full ramp for every table entry
    return np.array([reference.sat(reference.rnd(65535 * int(v), 15), 18) for v in table])


def carrier_words(C, bins, offsets, frames=40):
    # DAC words of single carriers and their exact polyphase sums over R(., 18)
    F = np.array([b * (1 << 23) + offset for b in bins for offset in offsets])[:, None]
    fields = detectors.table(F, C=C)
    state = detectors.state(F.shape)
    history = []
    for _ in range(frames):
        _, carrier, state = engine.step(detectors.spectrum(F.shape[0]), fields, state, ONE, 0, True, False)
        history.append(bank.synthesis_frame(carrier))
    history = np.stack(history, axis=1)

    h = prototype.coefficients()
    taps = np.arange(256)[None, :] + 256 * np.arange(8)[:, None]
    words, scaled = [], []
    for t in range(8, frames):
        recent = history[:, t - np.arange(8)]
        acc = (h[taps] * recent[:, np.arange(8)[:, None], taps % 512]).sum(axis=-2)
        scaled.append(acc / 2 ** 18)
        words.append(bank.synthesis_hop(recent))
    return np.concatenate(words, axis=-1), np.concatenate(scaled, axis=-1)


def test_carrier_dac_words_clip_only_above_65400():
    # With the largest polyphase sum of 131,128, a carrier at C = 65,400 must leave the DAC
    # unclipped at every offset tried, while C = 65,535 reaches the rails.
    bins = (2, 77, 78, 128, 255)
    offsets = (-(1 << 22) + 1, -(1 << 21), 0, 1 << 19, (1 << 22) - 1)
    assert prototype.coefficients().reshape(8, 256).sum(axis=0).max() == 131128

    words, scaled = carrier_words(65400, bins, offsets)
    peak = np.abs(scaled).max()
    print(f"C = 65,400: peak {peak:.1f}, words {words.min()} to {words.max()}")
    assert peak < 32767.5
    assert words.max() < 32767 and words.min() > -32768

    words, scaled = carrier_words(65535, bins, offsets)
    over = np.abs(scaled) >= 32767.5
    print(f"C = 65,535: peak {np.abs(scaled).max():.1f}, {over.sum()} words clipped")
    assert over.any()
    assert np.all(np.abs(words[over]) >= 32767)
