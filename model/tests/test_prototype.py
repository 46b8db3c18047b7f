# Prototype filter and analysis filter tests

import os

import numpy as np

import reference
from readout import bank, prototype, tables

TAPS = 2048
PEAK = 131071


def response(nu):
    # normalized response in bins
    h = prototype.coefficients().astype(float)
    i = np.arange(TAPS) - (TAPS - 1) / 2
    nu = np.atleast_1d(nu)
    values = np.cos(2 * np.pi * np.outer(nu, i) / 512) @ h
    return np.abs(values) / h.sum()


def db(x):
    return 20 * np.log10(x)


def test_coefficients_are_symmetric_18_bit():
    h = prototype.coefficients()
    assert h.shape == (TAPS,)
    assert np.array_equal(h, h[::-1])
    assert h.max() == PEAK
    assert h.min() >= -(1 << 17)


def test_stop_band_rejection():
    # Sample the stop band finely near its edge, then by zero-padded FFT up to fs/2.
    edge = db(response(np.linspace(1.5, 4, 2001))).max()
    h = prototype.coefficients().astype(float)
    spectrum = np.abs(np.fft.rfft(h, 512 * 64)) / h.sum()
    nu = np.arange(spectrum.size) / 64
    far = db(spectrum[nu >= 1.5].max())
    print(f"stop band: worst {edge:.2f} dB from 1.5 to 4 bins, {far:.2f} dB over all of it")
    assert edge <= -60
    assert far <= -60


def test_cutoff_at_one_bin():
    # A windowed sinc passes half its amplitude at the cutoff.
    passband = db(response(np.linspace(-0.5, 0.5, 201)))
    half = db(response(0.5))[0]
    one = db(response(1.0))[0]
    print(f"pass band: ripple {passband.max() - passband.min():.4f} dB, "
          f"{half:.4f} dB at 0.5 bin, {one:.2f} dB at 1 bin")
    assert abs(one - db(0.5)) < 0.1


def test_filter_output_cannot_saturate():
    # The stated bound 2^13 max_n sum_k |h[n + 512k]| / 2^14 is 67,466.
    h = prototype.coefficients()
    bound = (1 << 13) * np.abs(h).reshape(4, 512).sum(axis=0).max() / (1 << 14)
    assert bound == 67466

    # drive the worst case through the filter at both signs
    n = np.abs(h).reshape(4, 512).sum(axis=0).argmax()
    taps = n + 512 * np.arange(4)
    for sign, level in ((1, 8191), (-1, -8192)):
        xf = np.zeros(TAPS, dtype=np.int64)
        xf[taps] = np.where(h[taps] >= 0, level, -level - (sign < 0))
        u = bank.analysis_filter(xf)
        assert abs(u[n]) <= 67467 and abs(u[n]) > 60000


def test_filter_matches_definition(rng):
    h = [int(v) for v in prototype.coefficients()]
    frames = [rng.integers(-8192, 8192, TAPS) for _ in range(3)]
    frames.append(np.where(np.array(h) >= 0, 8191, -8192))
    frames.append(np.full(TAPS, -8192))
    model = bank.analysis_filter(np.stack(frames))
    for index, xf in enumerate(frames):
        expected = reference.analysis_filter([int(v) for v in xf], h)
        assert model[index].tolist() == expected, f"frame {index} differs"


def read_table(path):
    with open(path) as source:
        lines = source.read().splitlines()
    return lines[0], [int(line, 16) for line in lines[1:]]


def test_generated_tables(tmp_path):
    paths = tables.write_all(str(tmp_path))
    names = sorted(os.path.basename(p) for p in paths)
    assert names == ["nco.hex", "prototype.hex", "twiddle256.hex", "twiddle512.hex"]

    # check each file's header and word count
    words = {}
    for path in paths:
        header, values = read_table(path)
        assert header.startswith("//") and "tables.py" in header
        words[os.path.basename(path)] = values
    assert len(words["prototype.hex"]) == 2048
    assert len(words["twiddle256.hex"]) == 256
    assert len(words["twiddle512.hex"]) == 256
    assert len(words["nco.hex"]) == 4096

    # decode the words as two's complement
    def signed(v, w=18):
        v &= (1 << w) - 1
        return v - (1 << w) if v >> (w - 1) else v

    h = [signed(v) for v in words["prototype.hex"]]
    assert h == prototype.coefficients().tolist()
    for size in (256, 512):
        pairs = [(signed(v), signed(v >> 18)) for v in words[f"twiddle{size}.hex"]]
        assert pairs == [reference.twiddle(m, size) for m in range(256)]
    nco = [(signed(v), signed(v >> 18)) for v in words["nco.hex"]]
    assert nco == [reference.nco(i) for i in range(4096)]


def test_committed_tables_match_the_generator(tmp_path):
    folder = os.path.join(os.path.dirname(__file__), "..", "..", "rtl", "dsp", "tables")
    for path in tables.write_all(str(tmp_path)):
        name = os.path.basename(path)
        with open(path) as fresh, open(os.path.join(folder, name)) as committed:
            assert fresh.read() == committed.read(), f"{name} differs from its generator"


def test_prototype_hex_writer(tmp_path):
    path = tmp_path / "prototype.hex"
    prototype.write_hex(str(path))
    lines = [line for line in path.read_text().splitlines() if not line.startswith("//")]
    values = [int(line, 16) for line in lines]
    expected = (prototype.coefficients() & ((1 << 18) - 1)).tolist()
    assert values == expected
