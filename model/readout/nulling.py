# Steady-state nulling figures

import json
import os

import numpy as np

from . import figures
from .loop import LoopRun

FS = 20e6


def tone_amplitudes(signal, frequency, start, length):
    # Windowed projection of each module's signal on each carrier frequency
    window = figures.blackman_harris(length)
    n = np.arange(start, start + length)
    out = np.zeros(frequency.shape)
    for m in range(frequency.shape[0]):
        basis = np.exp(-2j * np.pi * np.outer(n, frequency[m] / FS)) * window[:, None]
        out[m] = 2 * np.abs(signal[start:start + length, m] @ basis) / window.sum()
    return out


def measure(run, window, start=None):
    start = run.samples - window if start is None else start
    frequency = run.comb["frequency"]
    carrier = tone_amplitudes(run.plant.carrier_only, frequency, start, window)
    residual = tone_amplitudes(run.plant.adc.astype(np.float64), frequency, start, window)
    analog = tone_amplitudes(run.plant.analog, frequency, start, window)
    return {
        "carrier": carrier,
        "residual": residual,
        "analog": analog,
        "nulling": figures.db(residual / carrier),
        "nulling_analog": figures.db(analog / carrier),
    }


def report(case, window=32768, bar=40.0, out=None, progress=print):
    run = LoopRun(case, progress=progress).run()
    result = measure(run, window)
    earlier = measure(run, window, run.samples - 2 * window)
    comb = run.comb

    # carrier bank spurs, one carrier at a time
    progress("measuring carrier bank spurs, one carrier at a time")
    spurs, _ = figures.carrier_spurs(comb["F"].ravel(), comb["amplitude"].ravel())
    spur = np.array([level["worst"] for level in spurs]).reshape(comb["F"].shape)
    spur_two = np.array([max(level[-2], level[2]) for level in spurs]).reshape(comb["F"].shape)
    spur_one = np.array([max(level[-1], level[1]) for level in spurs]).reshape(comb["F"].shape)

    lines = [f"{'mod':>3} {'det':>3} {'bin':>4} {'offset':>7} {'MHz':>9} {'carrier':>9} "
             f"{'residual':>9} {'null dB':>8} {'K error':>8} {'spur dB':>8}"]
    modules, detectors = comb["F"].shape
    for m in range(modules):
        for d in range(detectors):
            lines.append(
                f"{m:3d} {d:3d} {comb['bin'][m, d]:4d} {comb['offset'][m, d]:+7.3f} "
                f"{comb['frequency'][m, d] / 1e6:9.5f} {result['carrier'][m, d]:9.1f} "
                f"{result['residual'][m, d]:9.4f} {result['nulling'][m, d]:8.1f} "
                f"{run.phase_error[m, d]:+8.1f} {spur[m, d]:8.1f}")

    order = np.argsort(result["nulling"].ravel())[::-1]
    worst = result["nulling"].ravel()[order[0]]
    summary = [
        "",
        f"case {case['name']}: {run.samples} samples, window of the last {window} samples, "
        f"loop run {run.seconds:.1f} s",
        f"worst nulling {worst:.1f} dB (module {order[0] // detectors}, detector {order[0] % detectors}), "
        f"median {np.median(result['nulling']):.1f} dB, bar -{bar:.0f} dB",
        f"worst nulling without ADC noise {result['nulling_analog'].max():.1f} dB, "
        f"in the window before the last {earlier['nulling'].max():.1f} dB",
        f"carrier bank spur in bins b-2 to b+2: worst {spur.max():.1f} dB re the carrier "
        f"(at 1 bin {spur_one.max():.1f} dB, at 2 bins {spur_two.max():.1f} dB)",
        f"ADC codes clipped: {int((np.abs(run.plant.adc[:run.samples]) >= 8191).sum())}, "
        f"largest carrier word {int(np.abs(run.carrier).max())}, "
        f"largest nuller word {int(np.abs(run.nuller).max())}, "
        f"saturated DAC words {int((np.abs(run.carrier) >= 32767).sum() + (np.abs(run.nuller) >= 32767).sum())}",
    ]
    failed = int((result["nulling"] > -bar).sum())
    summary.append(f"carriers nulled by {bar:.0f} dB or more: {modules * detectors - failed} of "
                   f"{modules * detectors}")
    text = "\n".join(lines + summary)

    if out:
        os.makedirs(out, exist_ok=True)
        with open(os.path.join(out, "nulling.txt"), "w") as handle:
            handle.write(text + "\n")
        worst_rows = [{"module": int(i // detectors), "detector": int(i % detectors),
                       "offset": float(comb["offset"].ravel()[i]),
                       "frequency": float(comb["frequency"].ravel()[i]),
                       "nulling": float(result["nulling"].ravel()[i]),
                       "phase_error": float(run.phase_error.ravel()[i])} for i in order[:8]]
        with open(os.path.join(out, "nulling.json"), "w") as handle:
            json.dump({"worst": worst_rows, "spur": float(spur.max()),
                       "seconds": run.seconds}, handle, indent=1)
    return text, failed


if __name__ == "__main__":
    import sys

    from .__main__ import main

    sys.exit(main(["nulling"] + sys.argv[1:]))
