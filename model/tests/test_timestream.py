# Timestream tests

import numpy as np
import pytest

from readout import timestream
from readout.timestream import Conditions, Epoch, Ratio, datagrams, hop_of, window_cycle

HOP_CYCLES = 256 * 6
WARM_UP = 1 << 4


def ramp_frames(frames, modules, detectors, scale=1000):
    # integrators that tell the module, frame and slot apart
    rows = []
    for k in range(frames):
        I = np.array([[(m + 1) * scale * k + d for d in range(detectors)] for m in range(modules)], dtype=np.int64)
        rows.append((I, -3 * I))
    return rows


def epoch(counter, frames, modules=2, detectors=4, origin=37, stop=None, values=None):
    rows = values if values is not None else ramp_frames(frames, modules, detectors)
    if stop is None:
        stop = origin + 255 + 256 * frames + 104
    return Epoch(origin, counter, stop, rows)


def expected_mean(values):
    # round half up with plain integers
    total = int(sum(values))
    D = len(values)
    return (total + D // 2) // D


def test_rounded_mean_rounds_half_up():
    totals = np.array([-3, -2, -1, 0, 1, 2, 3], dtype=np.int64)
    assert timestream.rounded_mean(totals, 1).tolist() == [-1, -1, 0, 0, 1, 1, 2]
    assert timestream.rounded_mean(np.array([-192, -191, 191, 192]), 7).tolist() == [-1, -1, 1, 2]


def test_sums_are_exact_at_the_integrator_limits():
    frames = 4200
    top = np.full((1, 2), 2**31 - 1, dtype=np.int64)
    bottom = np.full((1, 2), -2**31, dtype=np.int64)
    sent = datagrams([epoch(0, frames, 1, 2, values=[(top, bottom)] * frames)], 1, 2, Ratio(11))
    assert [d["frame_counter"] for d in sent] == [2048]
    assert sent[0]["I"] == [2**31 - 1] * 2
    assert sent[0]["Q"] == [-2**31] * 2


def test_hops_follow_module_zero():
    counter, origin = 1000, 91
    for frame in range(3, 6):
        assert hop_of(0, frame, counter) == counter + frame + 1
        hop = hop_of(0, frame, counter)
        zero = window_cycle(origin, 0, frame)
        for m in range(1, 8):
            k = timestream.frame_of(m, hop, counter)
            assert window_cycle(origin, m, k) - zero == 192 * m

    # the first module-0 window after power-up is hop 1
    assert hop_of(0, 0, 0) == 1


def test_frame_values_are_rounded_means_of_their_hops():
    frames, modules, detectors = 420, 2, 4
    rows = ramp_frames(frames, modules, detectors)
    sent = datagrams([epoch(0, frames, modules, detectors, values=rows)], modules, detectors, Ratio(7))
    assert sorted({d["frame_counter"] for d in sent}) == [128, 256]
    for d in sent:
        m, first = d["module"], d["frame_counter"]
        assert d["hops"] == [first, first + 127]
        assert d["log2_ratio"] == 7

        # module 0's frame k is in hop k + 1, the others' in hop k
        shift = 1 if m == 0 else 0
        for slot in range(detectors):
            values = [rows[hop - shift][0][m, slot] if hop - shift >= 16 else 0
                      for hop in range(first, first + 128)]
            assert d["I"][slot] == expected_mean(values)
            assert d["Q"][slot] == expected_mean([-3 * v for v in values])


def test_ratio_change_to_larger_skips_to_its_multiple():
    frames = 8300
    values = [(np.zeros((1, 1), dtype=np.int64),) * 2] * frames
    run = epoch(0, frames, modules=1, detectors=1, values=values)

    # written during hop 4,100, so module 0's window of hop 4,101 reads it
    sent = datagrams([run], 1, 1, Ratio(7, [(4101, 11)]))
    counters = [d["frame_counter"] for d in sent]
    assert counters[-2:] == [4096, 6144]
    assert counters[:2] == [128, 256]
    assert [d["log2_ratio"] for d in sent][-2:] == [7, 11]
    assert sent[-2]["hops"] == [4096, 4223]
    assert sent[-1]["hops"] == [6144, 8191]


def test_ratio_change_to_smaller_waits_for_the_frame_end():
    frames = 4600
    values = [(np.zeros((1, 1), dtype=np.int64),) * 2] * frames
    sent = datagrams([epoch(0, frames, modules=1, detectors=1, values=values)], 1, 1, Ratio(11, [(2101, 7)]))
    assert [d["frame_counter"] for d in sent] == [2048, 4096, 4224, 4352]
    assert [d["log2_ratio"] for d in sent] == [11, 7, 7, 7]


def test_stored_ratio_takes_the_nearest_limit():
    assert [timestream.stored_ratio(s) for s in (0, 6, 7, 9, 11, 12, 15)] == [7, 7, 7, 9, 11, 11, 11]


def test_reset_ends_the_frame_and_restarts_at_a_multiple():
    modules, detectors, origin = 3, 2, 37

    # reset in hop 300, inside the frame of hops 256 to 383
    first_stop = origin + 255 + 256 * 299 + 104 + 10
    windows = timestream.module_zero_windows(origin, first_stop)
    before = epoch(0, windows + 2, modules, detectors, origin=origin, stop=first_stop)
    assert before.last_hop() == windows
    after = epoch(windows, 700, modules, detectors, origin=first_stop + 80)
    sent = datagrams([before, after], modules, detectors, Ratio(7))
    counters = sorted({d["frame_counter"] for d in sent})

    # nothing of the frame in progress, and the new epoch's first frame at the next multiple
    assert 256 not in counters
    assert counters == [128, 384, 512, 640, 768]
    first = min(c for c in counters if c > windows)
    assert windows + 1 <= first <= windows + 128
    for d in sent:
        if d["frame_counter"] > windows:
            assert d["hops"][0] >= windows + 1


def test_reset_between_module_windows_loses_the_later_datagrams():
    modules, detectors, origin = 4, 2, 37

    # module 0's window of hop 256 opens, then the reset comes before module 2's
    stop_cycle = window_cycle(origin, 0, 255) + 192 * 2 - 6
    run = epoch(0, 300, modules, detectors, origin=origin, stop=stop_cycle // 6)
    sent = datagrams([run], modules, detectors, Ratio(7))
    last = [d["module"] for d in sent if d["frame_counter"] == 128]
    assert last == [0, 1]


def test_warm_up_flag_follows_each_module():
    modules, detectors, origin = 3, 2, 37

    # first frame after the release in the warm-up (hop 128 with counter 120)
    sent = datagrams([epoch(120, 400, modules, detectors, origin=origin)], modules, detectors, Ratio(7))
    flags = {(d["frame_counter"], d["module"]): d["flags"] & WARM_UP for d in sent}
    assert all(flags[(128, m)] for m in range(modules))
    assert not any(flags[(256, m)] for m in range(modules))

    # a frame at hop counter + 16 holds module 0's last warm-up window and none of the others'
    sent = datagrams([epoch(112, 400, modules, detectors, origin=origin)], modules, detectors, Ratio(7))
    for d in sent:
        assert d["flags_checked"] & WARM_UP
        if d["frame_counter"] == 128:
            assert bool(d["flags"] & WARM_UP) == (d["module"] == 0)
            if d["module"] > 0:
                assert any(value != 0 for value in d["I"])

    # at hop counter + 17 every module is past its warm-up
    sent = datagrams([epoch(111, 400, modules, detectors, origin=origin)], modules, detectors, Ratio(7))
    for d in sent:
        if d["frame_counter"] == 128:
            assert not d["flags"] & WARM_UP and d["flags_checked"] & WARM_UP


def test_conditions_are_ored_over_the_frame():
    modules, detectors, origin = 1, 1, 37
    opened = window_cycle(origin, 0, 127)
    closed = window_cycle(origin, 0, 255)
    changes = [
        [opened // 6 - 100, 0, 0x00],
        [(opened + HOP_CYCLES * 10) // 6, 0, 0x01],
        [(opened + HOP_CYCLES * 11) // 6, 0, 0x00],
        [(closed + HOP_CYCLES * 5) // 6, 0, 0x20],
        [(closed + HOP_CYCLES * 127) // 6, 0, 0x00],
    ]
    sent = datagrams([epoch(0, 600, modules, detectors, origin=origin)], modules, detectors, Ratio(7),
                     Conditions(changes))
    flags = {d["frame_counter"]: d["flags"] for d in sent}
    assert flags[128] & 0x2F == 0x01
    assert flags[256] & 0x2F == 0x20

    # a change next to an opening may fall on either side
    near = [[opened // 6 - 100, 0, 0x00], [closed // 6, 0, 0x02]]
    sent = datagrams([epoch(0, 600, modules, detectors, origin=origin)], modules, detectors, Ratio(7),
                     Conditions(near))
    checked = {d["frame_counter"]: d["flags_checked"] for d in sent}
    assert not checked[128] & 0x02 and not checked[256] & 0x02
    assert checked[128] & WARM_UP

    # the time is invalid until the first recorded change
    sent = datagrams([epoch(0, 600, modules, detectors, origin=origin)], modules, detectors, Ratio(7),
                     Conditions([[(closed + HOP_CYCLES * 3) // 6, 0, 0x00]]))
    flags = {d["frame_counter"]: d["flags"] for d in sent}
    assert flags[128] & 0x20 and flags[256] & 0x20 and not flags[384] & 0x20

    # without recorded conditions only the warm-up is checked
    sent = datagrams([epoch(0, 600, modules, detectors, origin=origin)], modules, detectors, Ratio(7))
    assert all(d["flags_checked"] == WARM_UP for d in sent)


@pytest.fixture(scope="module")
def small_run(tmp_path_factory):
    case = {"name": "timestream_small", "samples": 72000, "modules": 2, "detectors": 68, "seed": 3,
            "integrator_gain": 12,
            "events": {"epochs": [{"begin": 0, "origin": 37}], "allowed": [[0, 1]], "writes": []}}
    folder = tmp_path_factory.mktemp("timestream")
    description = timestream.write(case, str(folder), log2_ratio=7, progress=lambda text: None)
    return case, folder, description


def test_model_run_gives_the_means_of_its_taps(small_run):
    case, folder, description = small_run
    modules, detectors = description["modules"], description["detectors"]
    rows = description["epochs"][0]["frames"]
    taps = np.fromfile(folder / "taps.bin", dtype="<i4").reshape(rows, modules, detectors, 2)

    # warm-up frames are zero and later ones carry the loop's integrators
    assert not taps[:16].any()
    assert np.abs(taps[40:]).max() > 1 << 20

    sent = description["datagrams"]
    assert sorted({d["frame_counter"] for d in sent}) == [128]
    for d in sent:
        m = d["module"]
        frames = [hop - (1 if m == 0 else 0) for hop in range(128, 256)]
        for slot in range(0, detectors, 7):
            assert d["I"][slot] == expected_mean(taps[frames, m, slot, 0].tolist())
            assert d["Q"][slot] == expected_mean(taps[frames, m, slot, 1].tolist())
        assert d["detectors"] == 68 and len(d["I"]) == 68


def test_model_taps_end_with_the_engine_state():
    case = {"name": "timestream_state", "samples": 12000, "modules": 2, "detectors": 68, "seed": 4,
            "integrator_gain": 12,
            "events": {"epochs": [{"begin": 0, "origin": 37}], "allowed": [[0, 1]], "writes": []}}
    result = timestream.run(case, progress=lambda text: None)
    origin, frames = result.path.taps[0]
    assert origin == 37
    assert np.array_equal(frames[-1][0], result.path.state["I"])
    assert np.array_equal(frames[-1][1], result.path.state["Q"])


def test_ratio_changes_before_one_hop_keep_their_order():
    ratio = Ratio(11, [(268, 11), (268, 7)])
    assert ratio.at(267) == 11
    assert ratio.at(268) == 7
