# Ramp and freeze tests

import numpy as np

import detectors
import reference
from readout import engine, path

ORIGIN = 37
FULL = 65536
STEP = 2048
WARMUP = 16
FRAMES = 120


def opening(u, origin=ORIGIN):
    # module 0 window opening
    return 6 * (origin + 255 + 256 * u + 104)


def schedule(changes, frames=FRAMES):
    events = path.Events({"epochs": [{"begin": 0, "origin": ORIGIN}], "allowed": changes})
    return path.ramp_schedule(events, ORIGIN, frames)


def expected_ramp(allowed_by_frame):
    level, r = [], 0
    for u, allowed in enumerate(allowed_by_frame):
        if u >= WARMUP:
            r = min(r + STEP, FULL) if allowed else max(r - STEP, 0)
        level.append(r)
    return level


def test_ramp_up_after_warmup():
    level, frozen = schedule([[0, 0, 1]])
    assert level[:WARMUP].tolist() == [0] * WARMUP
    assert level[WARMUP] == STEP
    assert level.tolist() == expected_ramp([True] * FRAMES)

    # zero to full takes exactly 32 hops
    first_full = int(np.argmax(level == FULL))
    assert first_full - (WARMUP - 1) == 32
    assert not frozen.any()


def test_ramp_down_freezes_and_back_up():
    # Drop outputs_allowed a cycle before frame 60 opens, raise it a cycle after frame 100 opens.
    down, up = 60, 100
    cycle = opening(down) - 1
    back = opening(up) + 1
    changes = [[0, 0, 1], [cycle // 6, cycle % 6, 0], [back // 6, back % 6, 1]]
    level, frozen = schedule(changes)

    allowed = [u < down or u > up for u in range(FRAMES)]
    assert level.tolist() == expected_ramp(allowed)
    assert frozen.tolist() == [not a for a in allowed]

    # full to zero in 32 hops, then held at zero while frozen
    assert level[down - 1] == FULL and level[down] == FULL - STEP
    assert level[down + 31] == 0 and level[up] == 0
    assert level[up + 1] == STEP


def test_never_allowed_holds_zero():
    level, frozen = schedule([[0, 0, 0]])
    assert not level.any()
    assert frozen.all()


def test_ramp_scales_both_combs():
    # One detector at phi = 0 with N = (1000, -700) and C = 50000 at every ramp step.
    F = np.full((33, 1), detectors.centre(60))
    fields = detectors.table(F, C=50000)
    state = detectors.state(F.shape, I=1000 << 14, Q=-700 << 14)
    r = np.arange(33) * STEP
    nuller, carrier, _ = engine.step(detectors.spectrum(33), fields, state, r, 0, True, False)

    for row, level in enumerate(r.tolist()):
        assert nuller[0][row, 60] == reference.rnd(1000 * level, 16)
        assert nuller[1][row, 60] == reference.rnd(-700 * level, 16)
        assert carrier[0][row, 60] == 2 * reference.rnd(50000 * level, 16)
        assert carrier[1][row, 60] == 0
    assert nuller[0][0, 60] == 0 and carrier[0][0, 60] == 0
    assert nuller[0][-1, 60] == 1000 and carrier[0][-1, 60] == 100000


def test_modules_take_the_new_level_in_turn(monkeypatch):
    # Module 0 uses a new level from its own window, modules 1 to 7 from their next one.
    calls = []
    step = engine.step

    def record(X, table, state, r, gain, frozen, warmup):
        calls.append((np.array(r, copy=True), np.array(frozen, copy=True)))
        return step(X, table, state, r, gain, frozen, warmup)

    monkeypatch.setattr(path.engine, "step", record)
    down = 30
    cycle = opening(down) - 1
    events = path.Events({"epochs": [{"begin": 0, "origin": ORIGIN}],
                          "allowed": [[0, 0, 1], [cycle // 6, cycle % 6, 0]]})
    samples = ORIGIN + 256 * 40 + 2400
    adc = np.zeros((samples, 8), dtype=np.int64)
    path.SamplePath(samples, events, modules=8, detectors=1, source=path.Replay(adc)).run()

    allowed = [u < down for u in range(60)]
    level = expected_ramp(allowed)
    assert len(calls) > 20
    for k, (r, frozen) in enumerate(calls, start=WARMUP):
        r = np.broadcast_to(r, (8,))
        assert r[0] == level[k], f"frame {k}, module 0"
        assert np.all(r[1:] == level[k - 1]), f"frame {k}, modules 1 to 7"
        frozen = np.broadcast_to(frozen, (8,))
        assert frozen[0] == (not allowed[k]) and np.all(frozen[1:] == (not allowed[k - 1]))
