# NCO tests

import numpy as np

import bounds
import chain
import detectors
import reference
from readout import engine, prototype

PHASE = 1 << 24


def test_tables():
    cos, sin = engine.nco_tables()
    expected = [reference.nco(i) for i in range(4096)]
    assert list(zip(cos.tolist(), sin.tolist())) == expected
    assert (cos[0], sin[0], cos[1024], sin[1024], cos[2048], sin[3072]) == (65536, 0, 0, 65536, -65536, -65536)
    assert max(np.abs(cos).max(), np.abs(sin).max()) == 65536


def test_phase_word_to_index():
    # With X[b] = 1.0 and K = 1.0 at gain 0, one frame leaves I = COS[idx] and Q = -SIN[idx].
    phases = [0, 1, 2047, 2048, 4095, 4096 + 2047, 6143, 6144, 1 << 23, PHASE - 2049, PHASE - 2048,
              PHASE - 1]
    phases += np.random.default_rng(5).integers(0, PHASE, 40).tolist()
    rows = len(phases)
    b = 77
    fields = detectors.table(np.full((rows, 1), detectors.centre(b)))
    start = detectors.state((rows, 1), phi=np.array(phases)[:, None])
    X = detectors.spectrum(rows, [b], (65536, 0))
    _, _, after = engine.step(X, fields, start, 0, 0, False, False)

    for row, phi in enumerate(phases):
        index = ((phi + 2048) >> 12) % 4096
        cs, sn = reference.nco(index)
        assert (after["I"][row, 0], after["Q"][row, 0]) == (cs, -sn), f"phi {phi}: index {index}"


def test_phase_advance_keeps_the_low_24_bits():
    rng = np.random.default_rng(6)
    F = rng.integers(1 << 23, 255 << 23, (3, 16))
    F[0, :4] = [(1 << 31) + 5, (255 << 23) + (1 << 22) - 1, (1 << 23) - (1 << 22), 0x7FBFFFFF]
    fields = detectors.table(F)
    state = detectors.state(F.shape)
    phi = np.zeros(F.shape, dtype=np.int64)
    X = detectors.spectrum(3)
    b = (F + (1 << 22)) >> 23
    processed = (b >= 1) & (b <= 255)
    assert not processed.all()
    for _ in range(5):
        _, _, state = engine.step(X, fields, state, 65536, 3, False, False)
        phi = np.where(processed, (phi + (F & (PHASE - 1))) % PHASE, 0)
        assert np.array_equal(state["phi"], phi)


def test_tone_rotates_as_the_nco():
    # A tone at F through the analysis bank must demodulate to a constant value.
    A = 8000
    cases = [(77, 0), (77, 3 << 20), (77, -(1 << 22) + 1), (78, 1 << 21), (78, -3355443), (255, 12345),
             (1, 1 << 20)]
    F = np.array([detectors.centre(b, offset) for b, offset in cases])
    length = 2047 + 256 * 24 + 1
    n = np.arange(length, dtype=np.int64)
    cycles = ((F[:, None] * n[None, :]) % (1 << 32)) / 2.0 ** 32
    x = np.round(A * np.cos(2 * np.pi * cycles + 0.4)).astype(np.int64)
    X, _, _ = chain.run(x, record=256 * 16)

    fields = detectors.table(F[:, None])
    state = detectors.state((len(cases), 1))
    values = []
    for t in range(X[0].shape[1]):
        before = state["I"][:, 0] + 1j * state["Q"][:, 0]
        _, _, state = engine.step((X[0][:, t], X[1][:, t]), fields, state, 0, 0, False, False)
        values.append(state["I"][:, 0] + 1j * state["Q"][:, 0] - before)
    D = np.array(values).T

    # phase step of the index, table error, bin error and the two roundings
    size = np.abs(D).max(axis=1)
    bin_error = bounds.split(67466 * np.sqrt(2)) + 0.5 * np.abs(prototype.coefficients()).sum() / 2 ** 22
    limit = 2 * (size * (np.pi / 4096 + 1.1e-5) + bin_error + 2 * 0.7072)
    drift = np.abs(D - D[:, :1]).max(axis=1)
    for (b, offset), d, lim, s in zip(cases, drift, limit, size):
        print(f"bin {b} offset {offset / 2 ** 23:+.3f}: |D| {s:.0f}, drift {d:.1f} (limit {lim:.1f})")
    assert np.all(size > 1000)
    assert np.all(drift <= limit)
