# Pin-to-pin latency

from .prototype import TAPS

CYCLES_PER_SAMPLE = 6

STAGES = (
    ("pins to analysis start (deserializer, ring)", 4),
    ("analysis, last sample to last bin valid", 100),
    ("engine, module window", 30),
    ("synthesis, last bin to first output sample at the formatter", 100),
    ("formatter and output registers to the latching edge", 4),
)


def filter_delay():
    # Two linear-phase filters of TAPS taps delay a signal by (TAPS - 1) / 2 each
    return TAPS - 1


def output_offset():
    return sum(samples for _, samples in STAGES)


def table():
    rows = [(name, samples, samples * CYCLES_PER_SAMPLE) for name, samples in STAGES]
    rows.append(("filter banks, group delay of both prototypes", filter_delay(), None))
    return rows


def total():
    return output_offset() + filter_delay()
