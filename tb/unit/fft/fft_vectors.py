#!/usr/bin/env python3
# FFT unit test vectors

import argparse
import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..', '..'))
sys.path.insert(0, os.path.join(ROOT, 'model'))

from readout import fft  # noqa: E402

FULL = (1 << 17) - 1


def tone(bin_position, amplitude=FULL):
    n = np.arange(256)
    phase = 2 * np.pi * bin_position * n / 256
    re = np.round(amplitude * np.cos(phase)).astype(np.int64)
    im = np.round(amplitude * np.sin(phase)).astype(np.int64)
    return np.clip(re, -FULL - 1, FULL), np.clip(im, -FULL - 1, FULL)


def frames(rng, inverse):
    cases = []
    for i in range(4):
        cases.append((f'random_{i}', rng.integers(-FULL - 1, FULL + 1, (2, 256))))
    small = 1 << (8 if inverse else 16)
    for i in range(2):
        cases.append((f'random_small_{i}', rng.integers(-small, small, (2, 256))))
    cases.append(('full_positive', np.full((2, 256), FULL)))
    cases.append(('full_negative', np.full((2, 256), -FULL - 1)))
    alternate = np.where(np.arange(256) % 2 == 0, FULL, -FULL - 1)
    cases.append(('full_alternating', np.stack([alternate, -alternate - 1])))
    halves = np.where(np.arange(256) < 128, FULL, -FULL - 1)
    cases.append(('full_halves', np.stack([halves, halves[::-1]])))
    signs = np.where(rng.integers(0, 2, (2, 256)) == 1, FULL, -FULL - 1)
    cases.append(('full_random_signs', signs))
    for position in (0.5, 127.5, 128.5, 255.5, 63.5):
        cases.append((f'tone_edge_{position}', np.stack(tone(position))))
    for position in (0, 128, 1, 255):
        cases.append((f'tone_centre_{position}', np.stack(tone(position))))
    impulse = np.zeros((2, 256), dtype=np.int64)
    impulse[0, 0] = FULL
    cases.append(('impulse', impulse))
    return [(name, np.asarray(z, dtype=np.int64)) for name, z in cases]


def word(re, im):
    return f'{int(re)} {int(im)}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--inverse', type=int, default=0)
    parser.add_argument('--out', required=True)
    parser.add_argument('--seed', type=int, default=2048)
    arguments = parser.parse_args()

    transform = fft.ifft256_bitrev if arguments.inverse else fft.fft256_bitrev
    rng = np.random.default_rng(arguments.seed + arguments.inverse)
    cases = frames(rng, arguments.inverse)
    batch = np.stack([z for _, z in cases])
    spectra = transform((batch[:, 0, :], batch[:, 1, :]))
    expected = {name: (spectra[0][i], spectra[1][i]) for i, (name, _) in enumerate(cases)}
    source = {name: z for name, z in cases}

    # lay out the cycles
    schedule = []
    gaps = [0, 0, 1, 2, 128, 7, 0, 300, 3, 128, 0, 255, 1, 0, 64, 16, 5, 0, 128, 0]
    for index, (name, _) in enumerate(cases):
        schedule.append(('frame', name, 256))
        schedule.append(('gap', None, gaps[index % len(gaps)]))
    schedule.append(('gap', None, 700))
    schedule.append(('frame', 'random_0', 100))
    schedule.append(('reset', None, 2))
    schedule.append(('tail', 'random_0', 154))
    schedule.append(('frame', 'random_1', 256))
    schedule.append(('frame', 'random_2', 256))
    schedule.append(('gap', None, 100))
    schedule.append(('cut', None, 1))
    schedule.append(('frame', 'random_3', 256))
    schedule.append(('gap', None, 900))

    stimulus = []
    checks = []
    for kind, name, length in schedule:
        if kind == 'gap':
            stimulus += [('0 0 0', '0 0')] * length
        elif kind in ('reset', 'cut'):
            # offer a frame start during reset, which the core must ignore
            stimulus += [('1 1 1', '0 0')] * length
            # the frame still leaving the core may stop short
            if kind == 'cut':
                checks[-1] = (checks[-1][0], 'cut')
        elif kind == 'tail':
            # the rest of a frame cut by reset, without a frame start
            z = source[name]
            for n in range(256 - length, 256):
                stimulus.append(('0 1 0', word(z[0, n], z[1, n])))
        else:
            z = source[name]
            for n in range(length):
                stimulus.append(('0 1 %d' % (n == 0), word(z[0, n], z[1, n])))
            if length == 256:
                checks.append((name, 'full'))

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, 'stimulus.txt'), 'w') as handle:
        for control, data in stimulus:
            handle.write(f'{control} {data}\n')
    bitrev = [int(f'{p:08b}'[::-1], 2) for p in range(256)]
    with open(os.path.join(arguments.out, 'expected.txt'), 'w') as handle:
        for name, mode in checks:
            handle.write(f'frame {name} {mode}\n')
            re, im = expected[name]
            for p in range(256):
                handle.write(f'{bitrev[p]} {int(re[p])} {int(im[p])}\n')
        handle.write('end none none\n')
    print(f'fft vectors: {len(cases)} frames, {len(checks)} checked, '
          f'{len(stimulus)} cycles, kernel {fft.__name__}')


if __name__ == '__main__':
    main()
