# Error bounds of the transforms

import numpy as np

HALF_DIAGONAL = 0.7072


def forward(M):
    return HALF_DIAGONAL * (11 + 3 * (M + 16) / 2 ** 16)


def split(M):
    error = forward(M)
    return 2 * error + HALF_DIAGONAL * (4 + (M + error) / 2 ** 16)


def inverse(M, A):
    # The first butterfly halves, so every later value is half a sum of inputs. Its rounding
    # reaches an output through 128 points of unit weight, the three twiddle roundings through
    # 64, 16 and 4.
    V1 = min(4 * M, A) / 2 + HALF_DIAGONAL * 2
    V2 = min(16 * M, A) / 2 + HALF_DIAGONAL * (8 + 4 + 4 * V1 / 2 ** 16)
    V3 = min(64 * M, A) / 2 + HALF_DIAGONAL * (32 + 16 + 4 + (16 * V1 + 4 * V2) / 2 ** 16)
    return HALF_DIAGONAL * (128 + 64 + 16 + 4 + (64 * V1 + 16 * V2 + 4 * V3) / 2 ** 16)


def merge(Y):
    # Y holds complex bins 0..255
    Y = np.array(Y, dtype=complex)
    Y[0] = 0
    mirror = np.concatenate(([0], Y[:0:-1]))
    pair = np.abs(Y) + np.abs(mirror)
    points = int(np.count_nonzero(pair))
    B = pair.max()
    total = 2 * np.abs(Y).sum() + 4 * points

    # the first inverse butterfly halves each merge error
    return HALF_DIAGONAL * points * (3 + (B + 1) / 2 ** 16) / 2 + inverse(B + 4, total)
