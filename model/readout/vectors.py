# Test vector writer

import json
import os

import numpy as np

from . import latency
from .loop import LoopRun


def _write_words(path, words):
    np.asarray(words, dtype="<i2").tofile(path)


def write(case, folder, events=None, progress=print):
    run = LoopRun(case, events, progress=progress).run()
    os.makedirs(folder, exist_ok=True)
    samples = run.samples

    # write the sample streams
    adc = run.plant.adc[:samples]
    if np.abs(adc).max() > 8192:
        raise ValueError("ADC codes outside 14 bits")
    _write_words(os.path.join(folder, "adc.bin"), adc)
    with open(os.path.join(folder, "adc.hex"), "w") as out:
        out.write("\n".join(f"{code:04x}" for code in (adc.ravel() & 0x3FFF).tolist()) + "\n")
    _write_words(os.path.join(folder, "carrier.bin"), run.carrier)
    _write_words(os.path.join(folder, "nuller.bin"), run.nuller)

    # write the initial table
    with open(os.path.join(folder, "table.txt"), "w") as out:
        for address, data in run.initial_writes:
            out.write(f"{address:04x} {data:08x}\n")

    # describe the case
    description = {
        "case": case["name"],
        "samples": samples,
        "modules": run.path.modules,
        "detectors": run.path.detectors,
        "latency": latency.total(),
        "output_offset": latency.output_offset(),
        "events": run.events.as_dict(),
        "epochs": run.path.log["epochs"],
        "ramp": [{"origin": o, "frame": u, "level": level, "frozen": frozen}
                 for o, u, level, frozen in run.path.log["ramp"]],
        "files": {
            "adc.bin": "int16 little-endian [samples][modules] by ADC index",
            "adc.hex": "the same codes, one 14-bit word per line, for $readmemh",
            "carrier.bin": "int16 little-endian [samples][modules] by DAC index",
            "nuller.bin": "int16 little-endian [samples][modules] by DAC index",
            "table.txt": "initial table writes, address and data in hex",
        },
    }
    with open(os.path.join(folder, "case.json"), "w") as out:
        json.dump(description, out, indent=1)

    if "window" in case:
        from .nulling import measure
        figure = measure(run, case["window"])["nulling"]
        progress(f"nulling over the last {case['window']} samples: worst {figure.max():.1f} dB, "
                 f"median {np.median(figure):.1f} dB")

    nonzero = int((run.carrier != 0).any(axis=1).sum())
    progress(f"wrote {samples} samples of {run.path.modules} modules to {folder} "
             f"({nonzero} DAC indices with a non-zero carrier word, "
             f"{len(run.initial_writes) if run.events.initial_table else 0} table writes up front, "
             f"{len(run.events.writes)} timed writes)")
    return run
