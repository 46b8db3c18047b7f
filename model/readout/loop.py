# Closed loop of the sample path and the plant

import json
import os
import time

import numpy as np

from . import comb as comb_design
from . import latency
from .path import DETECTORS, Events, SamplePath
from .plant import Plant

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases")


def load_case(name):
    path = name if name.endswith(".json") else os.path.join(CASES, name + ".json")
    with open(path) as source:
        case = json.load(source)
    case.setdefault("name", os.path.splitext(os.path.basename(path))[0])
    return case


class LoopRun:
    def __init__(self, case, events=None, progress=print):
        self.case = case
        self.progress = progress
        modules = case.get("modules", 8)
        detectors = case.get("detectors", DETECTORS)
        seed = case.get("seed", 1)
        self.samples = int(case["samples"])
        self.gain = int(case.get("integrator_gain", 12))

        # place the comb and build each module's plant
        start = time.time()
        self.comb = comb_design.design(modules, detectors, seed)
        self.plant = Plant(self.comb, self.samples + 4096, seed)
        self.nuller_gain = np.array([self.plant.blocks[m].nuller_transfer(self.comb["frequency"][m])
                                     for m in range(modules)])
        progress(f"plant built for {modules} modules of {detectors} detectors "
                 f"in {time.time() - start:.1f} s")

        # calibrate K with its deliberate error
        self.K_re, self.K_im, self.phase_error = comb_design.phase_coefficients(
            self.comb, self.nuller_gain, case.get("loop_gain", 0.06), self.gain,
            error_degrees=tuple(case.get("phase_error_degrees", (10, 20))), seed=seed)
        self.initial_writes = comb_design.table_writes(self.comb, self.K_re, self.K_im, self.gain)

        self.events = Events(events if events is not None else case["events"])
        self.path = SamplePath(self.samples, self.events, self.initial_writes,
                               modules, detectors, source=self.plant)

    def run(self):
        start = time.time()
        self.progress(f"running {self.samples} samples, latency {latency.total()} samples, "
                      f"epochs {[(begin, origin) for begin, origin, _ in self.events.epochs]}")
        self.carrier, self.nuller = self.path.run()
        self.seconds = time.time() - start
        self.progress(f"closed loop done in {self.seconds:.1f} s")
        return self
