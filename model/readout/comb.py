# Detector comb and its table

import numpy as np

from .latency import total
from .path import DETECTORS
from .prototype import coefficients, response

FS = 20e6
BIN = FS / 512
LOW_BIN = 39
HIGH_BIN = 140
MIN_SPACING = 0.2
PAIRED_BINS = 6

# analog figures
INDUCTANCE = 60e-6
INDUCTANCE_SPREAD = 0.02
RESISTANCE = (0.8, 1.2)
DETUNING = 1e-4
CARRIER_AMPLITUDE = 1800


def _offset_word(offset):
    # Exactly +0.5 bin rounds up into the next bin, so use one frequency step below it
    if offset >= 0.5:
        return (1 << 22) - 1
    return int(round(offset * (1 << 23)))


def _module_offsets(rng, detectors):
    bins_needed = detectors - PAIRED_BINS
    candidates = np.arange(LOW_BIN, HIGH_BIN + 1)
    bins = np.sort(rng.choice(candidates, size=bins_needed, replace=False))
    paired = set(rng.choice(bins[1:-1], size=PAIRED_BINS, replace=False).tolist())

    # fixed offsets first so every module has both bin edges and the centre
    fixed = [-0.5, 0.5, 0.0, -0.25, 0.25]
    singles = iter(fixed + list(rng.uniform(-0.5, 0.5, size=detectors)))
    pairs = iter([(-0.5, 0.0), (-0.3, 0.3), (0.1, 0.5), (-0.45, -0.15), (0.2, 0.45), (-0.1, 0.35)])

    places = []
    for b in bins:
        if b in paired:
            low, high = next(pairs)
            places += [(b, low), (b, high)]
        else:
            places.append((b, float(next(singles))))
    return places


def _spacing_ok(places):
    f = np.sort([b + o for b, o in places])
    return np.all(np.diff(f) >= MIN_SPACING)


def design(modules=8, detectors=DETECTORS, seed=1):
    # Place the carriers of every module and draw their resonators
    comb = {name: np.zeros((modules, detectors)) for name in ("frequency", "L", "R", "resonance")}
    comb["F"] = np.zeros((modules, detectors), dtype=np.int64)
    comb["offset"] = np.zeros((modules, detectors))
    comb["bin"] = np.zeros((modules, detectors), dtype=np.int64)
    for m in range(modules):
        rng = np.random.default_rng(seed * 1000 + m)
        for _ in range(1000):
            places = _module_offsets(rng, detectors)
            if _spacing_ok(places):
                break
        else:
            raise RuntimeError(f"no legal carrier placement for module {m}")

        for d, (b, offset) in enumerate(places):
            F = int(b) * (1 << 23) + _offset_word(offset)
            comb["F"][m, d] = F
            comb["bin"][m, d] = b
            comb["offset"][m, d] = offset
            comb["frequency"][m, d] = F * FS / 2.0 ** 32
        comb["L"][m] = INDUCTANCE * (1 + INDUCTANCE_SPREAD * rng.uniform(-1, 1, detectors))
        comb["R"][m] = rng.uniform(*RESISTANCE, detectors)
        comb["resonance"][m] = comb["frequency"][m] * (1 + DETUNING * rng.standard_normal(detectors))
    comb["C"] = 1 / ((2 * np.pi * comb["resonance"]) ** 2 * comb["L"])
    comb["amplitude"] = np.full((modules, detectors), CARRIER_AMPLITUDE, dtype=np.int64)
    return comb


def phase_coefficients(comb, nuller_gain, loop_gain, integrator_gain, error_degrees=(10, 20),
                       gain_error=0.1, seed=1):
    # Set K from the loop transfer with a deliberate calibration error
    h = coefficients()
    shape = comb["F"].shape
    rng = np.random.default_rng(seed + 7)
    f = comb["frequency"] / FS
    bank_gain = response(h, comb["offset"].ravel()).reshape(shape) ** 2
    loop = bank_gain * nuller_gain * np.exp(-2j * np.pi * f * total())
    error = np.deg2rad(rng.uniform(*error_degrees, shape)) * rng.choice([-1, 1], shape)
    scale = 1 + gain_error * rng.uniform(-1, 1, shape)
    K = -loop_gain * 65536 * 2.0 ** (14 - integrator_gain) / loop * np.exp(1j * error) * scale
    largest = np.abs(np.concatenate((K.real.ravel(), K.imag.ravel()))).max()
    if largest > (1 << 17) - 1:
        raise ValueError(f"K reaches {largest:.0f}, beyond 18 bits: raise the integrator gain")
    return (np.round(K.real).astype(np.int64), np.round(K.imag).astype(np.int64),
            np.rad2deg(error))


def table_writes(comb, K_re, K_im, integrator_gain, slots=128):
    # List the writes that load every module's detectors and gain
    writes = []
    modules, detectors = comb["F"].shape
    for m in range(modules):
        for d in range(detectors):
            base = (m * slots + d) * 8
            writes.append((base + 0, int(comb["F"][m, d]) & 0xFFFFFFFF))
            writes.append((base + 1, int(K_re[m, d]) & 0x3FFFF))
            writes.append((base + 2, int(K_im[m, d]) & 0x3FFFF))
            writes.append((base + 3, int(comb["amplitude"][m, d]) & 0xFFFF))
            writes.append((base + 4, 1))
        writes.append((0x2000 + m * 16, int(integrator_gain)))
    return writes
