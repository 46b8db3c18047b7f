#!/usr/bin/env python3
# Analysis bank test vectors

import argparse
import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..', '..'))
sys.path.insert(0, os.path.join(ROOT, 'model'))

from readout import bank, fft, prototype  # noqa: E402

FULL = (1 << 13) - 1
TAPS = 2048
HOP = 256
ENGINE_START = 104
WINDOW = 30


def tone(n, bins, amplitude):
    return amplitude * np.cos(2 * np.pi * bins * n / 512 + 0.3)


def signals(rng, count):
    n = np.arange(count)
    x = np.zeros((8, count))
    x[0] = rng.integers(-FULL - 1, FULL + 1, count)
    x[1] = np.where((n // 7) % 2 == 0, FULL, -FULL - 1)
    x[2] = tone(n, 37.5, FULL)
    x[3] = tone(n, 0.5, FULL / 2) + tone(n, 255.5, FULL / 2)
    x[4] = tone(n, 100, FULL)
    x[5] = rng.integers(-16, 17, count)
    x[6] = sum(tone(n, b, FULL / 4) for b in (12.5, 64.5, 128.5, 200.5))
    x[7] = np.where(rng.integers(0, 2, count) == 1, FULL, -FULL - 1)
    return np.clip(np.round(x), -FULL - 1, FULL).astype(np.int64)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True)
    parser.add_argument('--seed', type=int, default=512)
    arguments = parser.parse_args()

    # The banks read only h[0..1023] and rely on the symmetry of the prototype.
    h = prototype.coefficients()
    if not np.array_equal(h, h[::-1]):
        print('analysis vectors: FAIL prototype is not symmetric')
        return 1

    # Periods carry one sample each. Epoch 1 starts at period 0, a reset of eleven
    # periods cuts it in the middle of an analysis, and epoch 2 follows.
    first_epoch = TAPS + 7 * HOP + 45
    reset_periods = 11
    second_epoch = TAPS + 8 * HOP + 200
    periods = first_epoch + reset_periods + second_epoch
    rng = np.random.default_rng(arguments.seed)
    x = signals(rng, periods)
    reset = np.zeros(periods, dtype=bool)
    reset[first_epoch:first_epoch + reset_periods] = True

    # Sample n is presented in period n + 3; an epoch's origin is its first presented sample.
    epochs = [(0, first_epoch - 4), (first_epoch + reset_periods - 3, periods - 4)]
    frames = []
    for origin, end in epochs:
        for module in range(8):
            e = origin + 32 * module + 255
            while e <= end:
                clean = e - (TAPS - 1) >= origin
                window_open = e + ENGINE_START + WINDOW <= end + 3
                if clean and window_open:
                    frames.append((e, module))
                e += HOP
    frames.sort()

    # expected bins of every checked frame
    windows = np.stack([x[module, e - TAPS + 1:e + 1] for e, module in frames])
    bins = bank.split(fft.fft256(bank.pack(bank.analysis_filter(windows))))

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, 'periods.txt'), 'w') as handle:
        for period in range(periods):
            n = period - 3
            values = x[:, n] if n >= 0 else np.zeros(8, dtype=np.int64)
            handle.write('%d %s\n' % (reset[period], ' '.join(str(int(v)) for v in values)))
    with open(os.path.join(arguments.out, 'expected.txt'), 'w') as handle:
        for index, (e, module) in enumerate(frames):
            handle.write(f'frame {module} {e}\n')
            for k in range(256):
                handle.write(f'{int(bins[0][index, k])} {int(bins[1][index, k])}\n')
        handle.write('end 0 0\n')
    print(f'analysis vectors: {periods} periods, {len(frames)} frames checked, '
          f'kernel {bank.__name__}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
