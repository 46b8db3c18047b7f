# Prototype and bank figures

import numpy as np

from . import bank, engine, prototype

HOP = 256


def db(x):
    return 20 * np.log10(np.maximum(np.abs(x), 1e-30))


def blackman_harris(n):
    m = np.arange(n)
    return (0.35875 - 0.48829 * np.cos(2 * np.pi * m / (n - 1))
            + 0.14128 * np.cos(4 * np.pi * m / (n - 1))
            - 0.01168 * np.cos(6 * np.pi * m / (n - 1)))


def prototype_figures(h=None):
    h = prototype.coefficients() if h is None else h
    passband = prototype.response(h, np.linspace(0, 0.5, 101))
    stop = np.concatenate((np.linspace(1.5, 4, 2501), np.linspace(4, 256, 20001)))
    stopband = prototype.response(h, stop)
    return {
        "ripple": db(passband.max()) - db(passband.min()),
        "gain_0.5": db(prototype.response(h, 0.5)[0]),
        "gain_1": db(prototype.response(h, 1.0)[0]),
        "gain_1.5": db(prototype.response(h, 1.5)[0]),
        "gain_2": db(prototype.response(h, 2.0)[0]),
        "worst_stop": db(stopband.max()),
        "worst_stop_at": stop[stopband.argmax()],
    }


def _spectrum_levels(words, freqs, mask_width=0.25, span=2.5):
    # Measure tone and spur levels (dB re the tone) with a Blackman-Harris window
    words = np.asarray(words, dtype=np.float64)
    n = words.shape[-1]
    spectrum = np.abs(np.fft.rfft(words * blackman_harris(n), axis=-1))
    grid = np.fft.rfftfreq(n) * 512
    results = []
    for row, f in zip(spectrum.reshape(-1, spectrum.shape[-1]), np.atleast_1d(freqs)):
        near = np.abs(grid - f) < mask_width
        tone = row[near].max()
        b = np.floor(f + 0.5)
        region = (np.abs(grid - b) <= span) & ~near
        levels = {}
        for offset in (-2, -1, 1, 2):
            spot = np.abs(grid - (f + offset)) < 0.1
            levels[offset] = db(row[spot].max() / tone)
        levels["worst"] = db(row[region].max() / tone)
        levels["worst_at"] = grid[region][row[region].argmax()] - f
        results.append(levels)
    return results


def bank_pair(offsets, own_bin, frames=72, amplitude=8000):
    # Pass a tone through analysis and synthesis bit for bit, keeping every bin or only bin 77
    offsets = np.atleast_1d(offsets)
    length = (frames + 8) * HOP
    n = np.arange(length)
    freqs = 77 + offsets
    x = np.round(amplitude * np.cos(2 * np.pi * freqs[:, None] * n / 512 + 0.7)).astype(np.int64)
    ends = np.arange(2047, length, HOP)
    windows = np.stack([x[:, e - 2047:e + 1] for e in ends], axis=1)
    X = bank.analysis(windows)
    if own_bin:
        keep = np.arange(256) == 77
        X = tuple(np.where(keep, part, 0) for part in X)
    y = bank.synthesis_frame(X)
    out = []
    for t in range(8, len(ends)):
        history = y[:, t - np.arange(8)]
        out.append(bank.synthesis_hop(history))
    words = np.concatenate(out, axis=-1)
    return _spectrum_levels(words, freqs)


def carrier_spurs(F, C, frames=72):
    # Run the carrier bank alone, one carrier per row, at full ramp
    F = np.asarray(F, dtype=np.int64).reshape(-1, 1)
    C = np.asarray(C, dtype=np.int64).reshape(-1, 1)
    rows = F.shape[0]
    table = engine.empty_table((rows, 1))
    table["F"][:] = F
    table["C"][:] = C
    table["enable"][:] = 1
    state = engine.empty_state((rows, 1))
    zeros = (np.zeros((rows, 256), dtype=np.int64), np.zeros((rows, 256), dtype=np.int64))
    history = np.zeros((rows, 8, 512), dtype=np.int64)
    out = []
    for t in range(frames):
        _, carrier, state = engine.step(zeros, table, state, engine.RAMP_FULL, 0, True, False)
        history = np.concatenate((bank.synthesis_frame(carrier)[:, None], history[:, :7]), axis=1)
        if t >= 8:
            out.append(bank.synthesis_hop(history))
    words = np.concatenate(out, axis=-1)
    freqs = F[:, 0] / 2.0 ** 23
    return _spectrum_levels(words, freqs), words


def report(scan=False):
    lines = []
    if scan:
        lines.append("Kaiser beta scan (quantized coefficients)")
        lines.append(f"{'beta':>6} {'ripple dB':>10} {'0.5 bin':>9} {'1.5 bin':>9} {'worst >= 1.5':>13}")
        for beta in np.arange(5.5, 7.01, 0.1):
            fig = prototype_figures(prototype.coefficients(beta))
            lines.append(f"{beta:6.2f} {fig['ripple']:10.4f} {fig['gain_0.5']:9.4f} "
                         f"{fig['gain_1.5']:9.1f} {fig['worst_stop']:13.2f}")
        lines.append("")

    fig = prototype_figures()
    lines.append(f"Prototype: {prototype.TAPS} taps, Kaiser beta {prototype.BETA}, peak {prototype.PEAK}")
    lines.append(f"  pass-band ripple, |nu| <= 0.5 bin   {fig['ripple']:8.4f} dB")
    lines.append(f"  gain at 0.5 bin                    {fig['gain_0.5']:8.4f} dB")
    lines.append(f"  gain at 1 bin                      {fig['gain_1']:8.2f} dB")
    lines.append(f"  rejection at 1.5 bins              {fig['gain_1.5']:8.2f} dB")
    lines.append(f"  rejection at 2 bins                {fig['gain_2']:8.2f} dB")
    lines.append(f"  worst beyond 1.5 bins              {fig['worst_stop']:8.2f} dB at {fig['worst_stop_at']:.3f} bins")

    h = prototype.coefficients()
    eps = np.linspace(-0.5, 0.5, 41)
    images = np.maximum(prototype.response(h, eps - 2), prototype.response(h, eps + 2))
    single = db(images / prototype.response(h, eps))
    lines.append(f"  one-bin synthesis image at 2 bins  {single.max():8.2f} dB worst over |eps| <= 0.5")

    offsets = np.linspace(-0.5, 0.5, 11)
    for own_bin in (True, False):
        lines.append("")
        title = "only the tone's own bin" if own_bin else "every bin"
        lines.append(f"Analysis then synthesis through {title}, bit-exact, tone at bin 77 + eps (dB re the tone)")
        lines.append(f"{'eps':>6} {'-2 bins':>9} {'-1 bin':>9} {'+1 bin':>9} {'+2 bins':>9} {'worst':>9}")
        results = bank_pair(offsets, own_bin)
        for offset, level in zip(offsets, results):
            lines.append(f"{offset:6.2f} {level[-2]:9.1f} {level[-1]:9.1f} {level[1]:9.1f} "
                         f"{level[2]:9.1f} {level['worst']:9.1f}")
        worst_one = max(max(level[-1], level[1]) for level in results)
        worst_two = max(max(level[-2], level[2]) for level in results)
        lines.append(f"  worst at 1 bin {worst_one:.1f} dB, at 2 bins {worst_two:.1f} dB")
    return "\n".join(lines)
