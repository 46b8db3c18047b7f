# Error bounds of the transforms

import numpy as np

HALF_DIAGONAL = 0.7072


def forward(M):
    return HALF_DIAGONAL * (11 + 3 * (M + 16) / 2 ** 16)


def split(M):
    error = forward(M)
    return 2 * error + HALF_DIAGONAL * (4 + (M + error) / 2 ** 16)


def inverse(M, A):
    V = [min(4 ** s * M, A) + 64 for s in (1, 2, 3)]
    return HALF_DIAGONAL * (84 + (64 * V[0] + 16 * V[1] + 4 * V[2]) / 2 ** 16)


def merge(Y):
    # Y holds complex bins 0..255
    Y = np.array(Y, dtype=complex)
    Y[0] = 0
    mirror = np.concatenate(([0], Y[:0:-1]))
    pair = np.abs(Y) + np.abs(mirror)
    points = int(np.count_nonzero(pair))
    B = pair.max()
    total = 2 * np.abs(Y).sum() + 4 * points
    return HALF_DIAGONAL * points * (3 + (B + 1) / 2 ** 16) + inverse(B + 4, total)
