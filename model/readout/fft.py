# Radix-2^2 SDF transforms

import numpy as np

from .fixed import rhaz, rnd, sat

POINTS = 256
TWIDDLE_ONE = 65536


def twiddle256():
    m = np.arange(POINTS)
    return (rhaz(TWIDDLE_ONE * np.cos(2 * np.pi * m / 256)),
            -rhaz(TWIDDLE_ONE * np.sin(2 * np.pi * m / 256)))


def twiddle512():
    k = np.arange(POINTS)
    return (rhaz(TWIDDLE_ONE * np.cos(2 * np.pi * k / 512)),
            -rhaz(TWIDDLE_ONE * np.sin(2 * np.pi * k / 512)))


def bitreverse8(p):
    p = np.asarray(p)
    out = np.zeros_like(p)
    for bit in range(8):
        out |= ((p >> bit) & 1) << (7 - bit)
    return out


BITREVERSE = bitreverse8(np.arange(POINTS))


def _butterfly(a, b, halve):
    if halve:
        return sat(rnd(a + b, 1), 18), sat(rnd(a - b, 1), 18)
    return sat(a + b, 18), sat(a - b, 18)


def _transform(z, inverse):
    re = np.asarray(z[0], dtype=np.int64)
    im = np.asarray(z[1], dtype=np.int64)
    lead = re.shape[:-1]
    w_re, w_im = twiddle256()
    if inverse:
        w_im = -w_im

    length = POINTS
    while length >= 4:
        quarter = length // 4
        blocks = POINTS // length
        re = re.reshape(lead + (blocks, 2, 2, quarter))
        im = im.reshape(lead + (blocks, 2, 2, quarter))

        # BF2I across halves
        # the forward transform halves in every butterfly, the inverse only in the first
        first = not inverse or length == POINTS
        s_re, d_re = _butterfly(re[..., 0, :, :], re[..., 1, :, :], first)
        s_im, d_im = _butterfly(im[..., 0, :, :], im[..., 1, :, :], first)
        y_re = np.stack((s_re, d_re), axis=-3)
        y_im = np.stack((s_im, d_im), axis=-3)

        # rotate second half by -j (forward) or +j (inverse)
        c_re, c_im = y_re[..., 0, :], y_im[..., 0, :]
        d_re, d_im = y_re[..., 1, :].copy(), y_im[..., 1, :].copy()
        if inverse:
            d_re[..., 1, :], d_im[..., 1, :] = -y_im[..., 1, 1, :], y_re[..., 1, 1, :]
        else:
            d_re[..., 1, :], d_im[..., 1, :] = y_im[..., 1, 1, :], -y_re[..., 1, 1, :]

        # BF2II within halves
        p_re, q_re = _butterfly(c_re, d_re, not inverse)
        p_im, q_im = _butterfly(c_im, d_im, not inverse)
        re = np.stack((p_re, q_re), axis=-2)
        im = np.stack((p_im, q_im), axis=-2)

        # twiddle W_L^(n3 (k1 + 2 k2))
        if length > 4:
            n3 = np.arange(quarter)
            k = np.array([[0, 2], [1, 3]])
            exponent = (k[:, :, None] * n3) * (POINTS // length) % POINTS
            tw_re, tw_im = w_re[exponent], w_im[exponent]
            prod_re = re * tw_re - im * tw_im
            prod_im = re * tw_im + im * tw_re
            re = sat(rnd(prod_re, 16), 18)
            im = sat(rnd(prod_im, 16), 18)

        length = quarter

    return re.reshape(lead + (POINTS,)), im.reshape(lead + (POINTS,))


def fft256_bitrev(z):
    return _transform(z, inverse=False)


def fft256(z):
    re, im = _transform(z, inverse=False)
    return re[..., BITREVERSE], im[..., BITREVERSE]


def ifft256_bitrev(z):
    return _transform(z, inverse=True)


def ifft256(z):
    re, im = _transform(z, inverse=True)
    return re[..., BITREVERSE], im[..., BITREVERSE]
