# Analysis and synthesis banks

import numpy as np

from . import fft
from .fixed import rnd, sat
from .prototype import coefficients

TAPS = 2048
POINTS = 512
HOP = 256
BINS = 256
SYNTHESIS_TAPS = TAPS // HOP
DAC_SHIFT = 18

_PROTOTYPE = coefficients()


def analysis_filter(xf, h=None):
    h = _PROTOTYPE if h is None else h
    xf = np.asarray(xf, dtype=np.int64)
    products = (xf * h).reshape(xf.shape[:-1] + (TAPS // POINTS, POINTS))
    return sat(rnd(products.sum(axis=-2), 14), 18)


def pack(u):
    return u[..., 0::2], u[..., 1::2]


def split(Z):
    zr, zi = (np.asarray(x, dtype=np.int64) for x in Z)
    k = np.arange(129)
    mirror = (BINS - k) % BINS
    wr, wi = fft.twiddle512()
    wr, wi = wr[k], wi[k]

    # even and odd halves
    a_re = sat(rnd(zr[..., k] + zr[..., mirror], 1), 18)
    a_im = sat(rnd(zi[..., k] - zi[..., mirror], 1), 18)
    b_re = sat(rnd(zr[..., k] - zr[..., mirror], 1), 18)
    b_im = sat(rnd(zi[..., k] + zi[..., mirror], 1), 18)

    # rotate odd half by W_512^k
    t_re = sat(rnd(b_re * wr - b_im * wi, 16), 18)
    t_im = sat(rnd(b_re * wi + b_im * wr, 16), 18)

    x_re = np.empty(zr.shape, dtype=np.int64)
    x_im = np.empty(zr.shape, dtype=np.int64)
    x_re[..., :129] = sat(a_re + t_im, 18)
    x_im[..., :129] = sat(a_im - t_re, 18)
    upper = BINS - k[1:128]
    x_re[..., upper] = sat(a_re[..., 1:128] - t_im[..., 1:128], 18)
    x_im[..., upper] = sat(-(a_im[..., 1:128] + t_re[..., 1:128]), 18)
    return x_re, x_im


def analysis(xf, h=None):
    return split(fft.fft256(pack(analysis_filter(xf, h))))


def merge(Y):
    yr, yi = (np.asarray(x, dtype=np.int64).copy() for x in Y)
    yr[..., 0] = 0
    yi[..., 0] = 0
    k = np.arange(BINS)

    # mirror bins with Y[256] = 0
    mr = np.zeros_like(yr)
    mi = np.zeros_like(yi)
    mr[..., 1:] = yr[..., BINS - k[1:]]
    mi[..., 1:] = yi[..., BINS - k[1:]]

    p_re = rnd(yr + mr, 1)
    p_im = rnd(yi - mi, 1)
    q_re = rnd(yr - mr, 1)
    q_im = rnd(yi + mi, 1)

    # rotate by conj(W_512^k)
    wr, wi = fft.twiddle512()
    r_re = sat(rnd(q_re * wr + q_im * wi, 16), 18)
    r_im = sat(rnd(q_im * wr - q_re * wi, 16), 18)
    return sat(p_re - r_im, 18), sat(p_im + r_re, 18)


def frame_samples(z):
    zr, zi = z
    y = np.empty(zr.shape[:-1] + (POINTS,), dtype=np.int64)
    y[..., 0::2] = zr
    y[..., 1::2] = zi
    return y


def synthesis_frame(Y):
    return frame_samples(fft.ifft256(merge(Y)))


def synthesis_sample(frames, j, h=None):
    h = _PROTOTYPE if h is None else h
    frames = np.asarray(frames, dtype=np.int64)
    i = np.arange(SYNTHESIS_TAPS)
    taps = j + HOP * i
    acc = (h[taps] * frames[..., i, taps % POINTS]).sum(axis=-1)
    return sat(rnd(acc, DAC_SHIFT), 16)


def synthesis_hop(history, h=None):
    h = _PROTOTYPE if h is None else h
    history = np.asarray(history, dtype=np.int64)
    i = np.arange(SYNTHESIS_TAPS)[:, None]
    taps = np.arange(HOP)[None, :] + HOP * i
    acc = (h[taps] * history[..., i, taps % POINTS]).sum(axis=-2)
    return sat(rnd(acc, DAC_SHIFT), 16)
