# Forward and inverse transform tests

import numpy as np
import pytest

import bounds
import reference
from readout import fft

POINTS = 256
FULL = 1 << 17


def tone(k, amplitude, phase=0.0):
    n = np.arange(POINTS)
    z = amplitude * np.exp(1j * (2 * np.pi * k * n / POINTS + phase))
    return np.round(z.real).astype(np.int64), np.round(z.imag).astype(np.int64)


def forward_frames(rng):
    frames = []

    # draw random frames at two levels
    for scale in (1000, FULL // 2):
        for _ in range(4):
            frames.append(tuple(rng.integers(-scale, scale, (2, POINTS))))

    # put full-scale magnitudes at random phases
    for _ in range(4):
        angle = rng.uniform(0, 2 * np.pi, POINTS)
        z = (FULL - 16) * np.exp(1j * angle)
        frames.append((np.trunc(z.real).astype(np.int64), np.trunc(z.imag).astype(np.int64)))

    # add full-scale corners and single tones
    frames.append((np.full(POINTS, -FULL), np.full(POINTS, -FULL)))
    frames.append((np.full(POINTS, FULL - 1), np.full(POINTS, -FULL)))
    sign = np.where(np.arange(POINTS) % 2, -FULL, FULL - 1)
    frames.append((sign, -sign - 1))
    for k, phase in ((1, 0.3), (37, 1.1), (128, 0.0), (201, 2.5), (255, -0.7)):
        frames.append(tone(k, FULL - 16, phase))
    frames.append(tone(77.4, 90000, 0.2))
    return frames


def as_complex(pair):
    return np.asarray(pair[0], dtype=float) + 1j * np.asarray(pair[1], dtype=float)


def test_forward_matches_definition(rng):
    frames = forward_frames(rng)
    batch = tuple(np.stack([f[i] for f in frames]) for i in (0, 1))
    model = fft.fft256_bitrev(batch)
    for index, frame in enumerate(frames):
        expected, _ = reference.transform_bitrev(reference.pairs(*frame), inverse=False)
        got = reference.pairs(model[0][index], model[1][index])
        assert got == expected, f"frame {index} differs from the definition"


def test_forward_against_double_precision(rng):
    # A halving butterfly that clips 2^17 to 2^17 - 1 stays within 1/2 of the exact half, so
    # only a twiddle clip voids the bound.
    worst, clipped = 0.0, 0
    for index, frame in enumerate(forward_frames(rng)):
        _, clips = reference.transform(reference.pairs(*frame), inverse=False)
        assert clips.twiddle == 0, f"frame {index} saturates a twiddle, so the bound does not apply"
        clipped += clips.butterfly
        z = as_complex(frame)
        exact = np.fft.fft(z) / POINTS
        error = np.abs(as_complex(fft.fft256(frame)) - exact).max()
        limit = bounds.forward(np.abs(z).max())
        worst = max(worst, error / limit)
        assert error <= limit, f"frame {index}: error {error:.2f} over the bound {limit:.2f}"
    print(f"forward transform: worst error {worst:.2f} of the bound, {clipped} butterfly clips")


def test_forward_butterfly_saturates():
    # 2^17 - 1 against -2^17 halves to +2^17, which must clip to 2^17 - 1. The extra LSB from
    # z[64] = j then decides the rounding of the next butterfly, so sub-block (1, 0) reads
    # 1024 where an unclipped butterfly would give 1025.
    re = np.zeros(POINTS, dtype=np.int64)
    im = np.zeros(POINTS, dtype=np.int64)
    re[0], re[128], im[64] = FULL - 1, -FULL, 1
    expected, clips = reference.transform_bitrev(reference.pairs(re, im), inverse=False)
    assert clips == (1, 0)

    out = fft.fft256_bitrev((re, im))
    assert reference.pairs(*out) == expected
    assert out[0][128:192].tolist() == [1024] * 64
    assert out[0][192:256].tolist() == [1024] * 64
    assert not out[1][128:].any()

    # swap the rails, which halves to -2^17 + 1 and clips nothing
    re[0], re[128] = -FULL, FULL - 1
    expected, clips = reference.transform_bitrev(reference.pairs(re, im), inverse=False)
    assert clips == (0, 0)
    assert reference.pairs(*fft.fft256_bitrev((re, im))) == expected


def test_forward_output_is_bit_reversed():
    # A tone at bin k must land at output position bitreverse(k).
    frames = [tone(k, 60000) for k in range(POINTS)]
    batch = tuple(np.stack([f[i] for f in frames]) for i in (0, 1))
    out = np.abs(as_complex(fft.fft256_bitrev(batch)))
    peaks = out.argmax(axis=-1)
    expected = [reference.bitreverse(k) for k in range(POINTS)]
    assert peaks.tolist() == expected
    assert np.all(out.max(axis=-1) > 59990)

    natural = np.abs(as_complex(fft.fft256(batch))).argmax(axis=-1)
    assert natural.tolist() == list(range(POINTS))


def test_inverse_output_is_bit_reversed():
    # A single bin k must come out as z[n] = (A / 2) exp(j 2 pi k n / 256) at position bitreverse(n).
    A = 50000
    position = np.arange(POINTS)
    n = np.array([reference.bitreverse(p) for p in position])
    for k in (1, 3, 64, 100, 255):
        Z = (np.where(position == k, A, 0), np.zeros(POINTS, dtype=np.int64))
        out = as_complex(fft.ifft256_bitrev(Z))
        expected = A / 2 * np.exp(2j * np.pi * k * n / POINTS)
        error = np.abs(out - expected).max()
        limit = bounds.inverse(A, A)
        assert error <= limit, f"bin {k}: error {error:.1f} over {limit:.1f}"
        assert error < 20, f"bin {k}: output not in bit-reversed order"


def inverse_frames(rng):
    frames = []

    # draw sparse and dense spectra that cannot saturate
    for count, scale in ((1, FULL - 1), (4, 60000), (64, 2800), (256, 700)):
        for _ in range(3):
            magnitude = np.zeros(POINTS)
            bins = rng.choice(POINTS, count, replace=False)
            magnitude[bins] = scale * rng.uniform(0.5, 1.0, count)
            angle = rng.uniform(0, 2 * np.pi, POINTS)
            Z = magnitude * np.exp(1j * angle)
            frames.append((np.trunc(Z.real).astype(np.int64), np.trunc(Z.imag).astype(np.int64)))

    # Round every first-stage sum up on both axes. The 128 errors of (1 + j) / 2 then add at
    # z[0], which is the worst case of the first butterfly.
    ones = np.where(np.arange(POINTS) < POINTS // 2, 1, 0)
    frames.append((ones, ones))
    odd = tuple(ones * (2 * rng.integers(-1000, 1000, (2, POINTS)) + 1))
    frames.append(odd)
    return frames


def test_inverse_against_double_precision(rng):
    worst = 0.0
    for index, frame in enumerate(inverse_frames(rng)):
        _, clips = reference.transform(reference.pairs(*frame), inverse=True)
        assert sum(clips) == 0, f"frame {index} saturates, so the bound does not apply"
        Z = as_complex(frame)
        exact = np.fft.ifft(Z) * POINTS / 2
        error = np.abs(as_complex(fft.ifft256(frame)) - exact).max()
        limit = bounds.inverse(np.abs(Z).max(), np.abs(Z).sum())
        worst = max(worst, error / limit)
        assert error <= limit, f"frame {index}: error {error:.2f} over the bound {limit:.2f}"
    print(f"inverse transform: worst error {worst:.2f} of the bound")


def test_inverse_saturates_at_the_rails():
    # Four full-scale bins add to twice full scale near n = 0 and clip only in the last stage.
    A = FULL - 1
    Z = (np.where(np.arange(POINTS) < 4, A, 0), np.zeros(POINTS, dtype=np.int64))
    exact = np.fft.ifft(as_complex(Z)) * POINTS / 2
    limit = bounds.inverse(A, 4 * A)

    for sign, rail in ((1, A), (-1, -FULL)):
        out = fft.ifft256((sign * Z[0], Z[1]))
        for part, value in zip(out, (sign * exact.real, sign * exact.imag)):
            over = sign * value > A + limit
            assert over.sum() > 20
            assert np.all(part[over] == rail)
            inside = np.abs(value) < A - limit
            assert np.all(np.abs(part[inside] - value[inside]) <= limit)


def test_inverse_full_scale_matches_definition(rng):
    frames = [tuple(rng.integers(-FULL, FULL, (2, POINTS))) for _ in range(4)]
    frames += [(np.full(POINTS, FULL - 1), np.full(POINTS, -FULL))]
    batch = tuple(np.stack([f[i] for f in frames]) for i in (0, 1))
    model = fft.ifft256_bitrev(batch)
    clipped = 0
    for index, frame in enumerate(frames):
        expected, clips = reference.transform_bitrev(reference.pairs(*frame), inverse=True)
        clipped += sum(clips)
        assert reference.pairs(model[0][index], model[1][index]) == expected, \
            f"frame {index} differs from the definition"
    assert clipped > 1000
    for part in model:
        assert part.min() >= -FULL and part.max() <= FULL - 1


def test_inverse_first_butterfly_halves_and_saturates():
    # Only the first stage halves. 2^17 - 1 against -2^17 halves to +2^17 there and must clip,
    # because the next butterfly adds j * j = -1 from z[64] = 2j and would hide a late clip.
    re = np.zeros(POINTS, dtype=np.int64)
    im = np.zeros(POINTS, dtype=np.int64)
    re[0], re[128], im[64] = FULL - 1, -FULL, 2
    expected, clips = reference.transform_bitrev(reference.pairs(re, im), inverse=True)
    out = fft.ifft256_bitrev((re, im))
    assert reference.pairs(*out) == expected
    assert clips == (2, 0)

    # sub-blocks (0, 0) and (0, 1) carry +-j, (1, 0) the clipped sum and (1, 1) a second clip
    assert out[0][:128].tolist() == [0] * 128
    assert out[1][:128].tolist() == [1] * 64 + [-1] * 64
    assert out[0][128:].tolist() == [FULL - 2] * 64 + [FULL - 1] * 64
    assert not out[1][128:].any()


@pytest.mark.parametrize("size", (256, 512))
def test_twiddle_tables(size):
    table = fft.twiddle256() if size == 256 else fft.twiddle512()
    expected = [reference.twiddle(m, size) for m in range(256)]
    assert reference.pairs(*table) == expected
    assert table[0][0] == 65536 and table[1][0] == 0
