# Fixed-point helpers

import numpy as np


def rnd(v, s):
    v = np.asarray(v, dtype=np.int64)
    if s == 0:
        return v
    return (v + (np.int64(1) << (s - 1))) >> s


def sat(v, w):
    v = np.asarray(v, dtype=np.int64)
    return np.clip(v, -(1 << (w - 1)), (1 << (w - 1)) - 1)


def cmul(a, b):
    ar, ai = (np.asarray(x, dtype=np.int64) for x in a)
    br, bi = (np.asarray(x, dtype=np.int64) for x in b)
    return ar * br - ai * bi, ar * bi + ai * br


def rhaz(x):
    x = np.asarray(x, dtype=np.float64)
    return (np.sign(x) * np.floor(np.abs(x) + 0.5)).astype(np.int64)


def conj(a):
    return a[0], -np.asarray(a[1], dtype=np.int64)


def to_unsigned(v, w):
    return np.asarray(v, dtype=np.int64) & ((1 << w) - 1)


def from_unsigned(v, w):
    v = np.asarray(v, dtype=np.int64) & ((1 << w) - 1)
    return np.where(v >= (1 << (w - 1)), v - (1 << w), v)
