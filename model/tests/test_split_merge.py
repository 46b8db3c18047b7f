# Real split and merge tests

import numpy as np

import bounds
import reference
from readout import bank, fft

BINS = 256
FULL = 1 << 17

# The merge binds, because a bin near 128 passes to one merge output at nearly full size. The
# inverse after its halving first stage would take sqrt(2) times more.
COMB_LIMIT = FULL


def as_complex(pair):
    return np.asarray(pair[0], dtype=float) + 1j * np.asarray(pair[1], dtype=float)


def real_frames(rng):
    n = np.arange(512)
    frames = [rng.integers(-scale, scale, 512) for scale in (500, 20000, FULL // 2)]

    # put each pair (u[2n], u[2n+1]) at full-scale magnitude
    for _ in range(3):
        z = (FULL - 16) * np.exp(1j * rng.uniform(0, 2 * np.pi, BINS))
        u = np.empty(512, dtype=np.int64)
        u[0::2], u[1::2] = np.trunc(z.real), np.trunc(z.imag)
        frames.append(u)
    for f, amplitude in ((1, 60000), (77.0, 90000), (77.5, 90000), (128.25, 120000), (255, 100000)):
        frames.append(np.round(amplitude * np.cos(2 * np.pi * f * n / 512 + 0.4)).astype(np.int64))
    return frames


def test_split_matches_definition(rng):
    Z = tuple(rng.integers(-FULL, FULL, (2, 6, BINS)))
    Z = (np.concatenate((Z[0], [np.full(BINS, FULL - 1)])), np.concatenate((Z[1], [np.full(BINS, -FULL)])))

    # put Z[k] and Z[-k] on opposite rails, so that a.im and b.re halve to +2^17 and clip
    rails = np.where(np.arange(BINS) < 128, FULL - 1, -FULL)
    Z = (np.concatenate((Z[0], [rails])), np.concatenate((Z[1], [rails])))

    model = bank.split(Z)
    clipped = []
    for index in range(Z[0].shape[0]):
        expected, clips = reference.split(reference.pairs(Z[0][index], Z[1][index]))
        clipped.append(clips)
        assert reference.pairs(model[0][index], model[1][index]) == expected, \
            f"frame {index} differs from the definition"
    print(f"split clips per frame: {clipped}")
    assert clipped[-1] >= 254


def test_split_against_rfft(rng):
    worst = 0.0
    for index, u in enumerate(real_frames(rng)):
        z = (u[0::2], u[1::2])
        Z, clips = reference.transform(reference.pairs(*z), inverse=False)
        _, split_clips = reference.split(Z)
        M = np.abs(as_complex(z)).max()
        limit = bounds.split(M)
        exact = np.fft.rfft(u)[:BINS] / 256
        assert sum(clips) + split_clips == 0 and np.abs(exact).max() + limit < FULL - 1, \
            f"frame {index} saturates, so the bound does not apply"
        error = np.abs(as_complex(bank.split(fft.fft256(z))) - exact).max()
        worst = max(worst, error / limit)
        assert error <= limit, f"frame {index}: error {error:.2f} over the bound {limit:.2f}"
    print(f"real split: worst error {worst:.2f} of the bound")


def comb(rng, count, total, aligned=False):
    magnitude = np.zeros(BINS)
    bins = rng.choice(np.arange(1, BINS), count, replace=False)
    weights = rng.uniform(0.2, 1.0, count)
    magnitude[bins] = total * weights / weights.sum()
    angle = np.zeros(BINS) if aligned else rng.uniform(0, 2 * np.pi, BINS)
    Y = magnitude * np.exp(1j * angle)
    return np.trunc(Y.real).astype(np.int64), np.trunc(Y.imag).astype(np.int64)


def test_merge_matches_definition(rng):
    spectra = [tuple(rng.integers(-FULL, FULL, (2, BINS))) for _ in range(3)]
    spectra += [comb(rng, 64, 3 * FULL, aligned=True), comb(rng, 8, 20000)]
    for index, Y in enumerate(spectra):
        expected, _ = reference.merge(reference.pairs(*Y))
        assert reference.pairs(*bank.merge(Y)) == expected, f"spectrum {index} differs"


def test_merge_ignores_bin_zero(rng):
    Y = comb(rng, 20, 50000)
    moved = (Y[0].copy(), Y[1].copy())
    moved[0][0], moved[1][0] = 70000, -3000
    for a, b in zip(bank.synthesis_frame(Y), bank.synthesis_frame(moved)):
        assert np.array_equal(a, b)


def synthesize_exact(Y):
    # real synthesis with Y[0] = Y[256] = 0, halved by the first inverse butterfly
    Yc = as_complex(Y)
    Yc[0] = 0
    return BINS / 2 * np.fft.irfft(np.concatenate((Yc, [0])), 512)


def test_merge_and_inverse_against_irfft(rng):
    spectra = []
    for k in (1, 2, 77, 128, 200, 255):
        Y = np.zeros(BINS, dtype=complex)
        Y[k] = (COMB_LIMIT - 800) * np.exp(1j * 0.3 * k)
        spectra.append((np.trunc(Y.real).astype(np.int64), np.trunc(Y.imag).astype(np.int64)))
    for count in (4, 64, 255):
        spectra.append(comb(rng, count, COMB_LIMIT - 800))
        spectra.append(comb(rng, count, 30000))

    worst = 0.0
    for index, Y in enumerate(spectra):
        limit = bounds.merge(as_complex(Y))
        error = np.abs(bank.synthesis_frame(Y) - synthesize_exact(Y)).max()
        worst = max(worst, error / limit)
        assert error <= limit, f"spectrum {index}: error {error:.1f} over the bound {limit:.1f}"
    print(f"merge and inverse: worst error {worst:.2f} of the bound")


def test_single_bin_gives_its_amplitude():
    # A bin of value Y must give a tone of amplitude |Y| / 2 in the frame.
    n = np.arange(512)
    for k, value in ((5, 100000), (77, 65535 - 20000j), (128, 131071), (250, -3000 + 3000j)):
        Y = np.zeros(BINS, dtype=complex)
        Y[k] = value
        pair = (Y.real.astype(np.int64), Y.imag.astype(np.int64))
        y = bank.synthesis_frame(pair)
        amplitude = 2 * np.abs(y @ np.exp(-2j * np.pi * k * n / 512)) / 512
        limit = bounds.merge(Y)
        print(f"bin {k}: amplitude {amplitude:.2f} for |Y| / 2 = {abs(value) / 2:.2f} (bound {limit:.1f})")
        assert abs(amplitude - abs(value) / 2) <= limit


def worst_single_bins():
    # Put |Y| = COMB_LIMIT - 800 at bins 127 and 129, turned so that the merge output at
    # 256 - k lies on an axis. That output holds nearly all of |Y|.
    spectra = []
    for k in (127, 129):
        for axis in range(4):
            unit, _ = reference.merge([(65536, 0) if b == k else (0, 0) for b in range(BINS)])
            turn = np.angle(complex(*unit[BINS - k]))
            Y = np.zeros(BINS, dtype=complex)
            Y[k] = (COMB_LIMIT - 800) * np.exp(1j * (axis * np.pi / 2 + turn))
            spectra.append((np.trunc(Y.real).astype(np.int64), np.trunc(Y.imag).astype(np.int64)))
    return spectra


def test_comb_below_the_limit_never_saturates(rng):
    # The comb limit 2^17 less the merge error keeps every stage in range.
    spectra = [(f"{count} bins, aligned {aligned}", comb(rng, count, COMB_LIMIT - 800, aligned))
               for aligned in (True, False) for count in (2, 16, 64, 128)]
    spectra += [(f"one bin at the rail, case {index}", Y) for index, Y in enumerate(worst_single_bins())]

    worst = 0
    for name, Y in spectra:
        Zs, merge_clips = reference.merge(reference.pairs(*Y))
        largest = max(abs(v) for point in Zs for v in point)
        worst = max(worst, largest)
        assert merge_clips == 0 and largest < FULL - 1, f"{name}: merge reaches {largest}"
        expected, clips = reference.transform(Zs, inverse=True)
        assert sum(clips) == 0, f"{name}: {sum(clips)} values clip"
        model = fft.ifft256(bank.merge(Y))
        assert reference.pairs(*model) == expected
    print(f"comb at the limit: largest merge output {worst} of {FULL - 1}")


def test_comb_above_the_limit_clips(rng):
    # Aligned bins far over the limit clip in the inverse transform.
    Y = comb(rng, 64, 3 * FULL, aligned=True)
    y = bank.synthesis_frame(Y)
    assert y.max() == FULL - 1
    Zs, _ = reference.merge(reference.pairs(*Y))
    expected, clips = reference.transform(Zs, inverse=True)
    assert clips.butterfly > 0
    assert reference.pairs(*fft.ifft256(bank.merge(Y))) == expected

    # A single bin at both rails is sqrt(2) over the limit and clips in the merge.
    Y = (np.zeros(BINS, dtype=np.int64), np.zeros(BINS, dtype=np.int64))
    Y[0][127], Y[1][127] = FULL - 1, FULL - 1
    Zs, merge_clips = reference.merge(reference.pairs(*Y))
    assert merge_clips > 0
    assert reference.pairs(*bank.merge(Y)) == Zs
