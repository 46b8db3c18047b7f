# Integer reference of the sample path definitions

import math
from collections import namedtuple

POINTS = 256

Clips = namedtuple("Clips", ("butterfly", "twiddle"))


def rnd(v, s):
    if s == 0:
        return v
    return (v + (1 << (s - 1))) >> s


def sat(v, w):
    return max(-(1 << (w - 1)), min((1 << (w - 1)) - 1, v))


def rhaz(x):
    return int(math.copysign(math.floor(abs(x) + 0.5), x))


def bitreverse(p, bits=8):
    return int(format(p, f"0{bits}b")[::-1], 2)


def twiddle(m, size):
    angle = 2 * math.pi * m / size
    return rhaz(65536 * math.cos(angle)), -rhaz(65536 * math.sin(angle))


def cmul(a, b):
    return a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0]


class Transform:
    # R2^2SDF definition with clip counts

    def __init__(self, inverse):
        self.inverse = inverse
        self.clips = {"butterfly": 0, "twiddle": 0}

    def _clip(self, v, stage="butterfly"):
        clipped = sat(v, 18)
        self.clips[stage] += clipped != v
        return clipped

    def _butterfly(self, a, b, halve):
        if halve:
            total = (self._clip(rnd(a[0] + b[0], 1)), self._clip(rnd(a[1] + b[1], 1)))
            difference = (self._clip(rnd(a[0] - b[0], 1)), self._clip(rnd(a[1] - b[1], 1)))
        else:
            total = (self._clip(a[0] + b[0]), self._clip(a[1] + b[1]))
            difference = (self._clip(a[0] - b[0]), self._clip(a[1] - b[1]))
        return total, difference

    def _rotate(self, v):
        # multiply by -j (forward) or +j (inverse)
        return (-v[1], v[0]) if self.inverse else (v[1], -v[0])

    def block(self, x):
        length = len(x)
        half, quarter = length // 2, length // 4

        # first butterfly across the halves
        # The inverse halves here only in its first stage, the forward transform in every butterfly.
        halve = not self.inverse or length == POINTS
        y = [None] * length
        for n in range(half):
            y[n], y[n + half] = self._butterfly(x[n], x[n + half], halve)

        # second butterfly within each half
        out = [None] * length
        for base in (0, half):
            for n in range(quarter):
                c = y[base + n]
                d = y[base + n + quarter]
                if base:
                    d = self._rotate(d)
                out[base + n], out[base + n + quarter] = self._butterfly(c, d, not self.inverse)

        if length == 4:
            return out

        # rotate sub-blocks (k1, k2) by W_L^(n3 (k1 + 2 k2))
        for sub, factor in enumerate((0, 2, 1, 3)):
            for n3 in range(quarter):
                w = twiddle(n3 * factor * (POINTS // length) % POINTS, POINTS)
                if self.inverse:
                    w = (w[0], -w[1])
                product = cmul(out[sub * quarter + n3], w)
                out[sub * quarter + n3] = (self._clip(rnd(product[0], 16), "twiddle"),
                                           self._clip(rnd(product[1], 16), "twiddle"))

        result = []
        for sub in range(4):
            result += self.block(out[sub * quarter:(sub + 1) * quarter])
        return result


def transform_bitrev(z, inverse):
    engine = Transform(inverse)
    out = engine.block(list(z))
    return out, Clips(**engine.clips)


def transform(z, inverse):
    out, clips = transform_bitrev(z, inverse)
    return [out[bitreverse(k)] for k in range(POINTS)], clips


def pairs(re, im):
    return [(int(a), int(b)) for a, b in zip(re, im)]


def analysis_filter(xf, h):
    return [sat(rnd(sum(h[n + 512 * k] * xf[n + 512 * k] for k in range(4)), 14), 18)
            for n in range(512)]


def split(Z):
    # bins and the number of clipped values
    X = [None] * POINTS
    clipped = 0

    def clip(v):
        nonlocal clipped
        clipped += sat(v, 18) != v
        return sat(v, 18)

    for k in range(129):
        z, mirror = Z[k], Z[(POINTS - k) % POINTS]
        a = (clip(rnd(z[0] + mirror[0], 1)), clip(rnd(z[1] - mirror[1], 1)))
        b = (clip(rnd(z[0] - mirror[0], 1)), clip(rnd(z[1] + mirror[1], 1)))
        product = cmul(b, twiddle(k, 512))
        t = (clip(rnd(product[0], 16)), clip(rnd(product[1], 16)))
        X[k] = (clip(a[0] + t[1]), clip(a[1] - t[0]))
        if 1 <= k <= 127:
            X[POINTS - k] = (clip(a[0] - t[1]), clip(-(a[1] + t[0])))
    return X, clipped


def merge(Y):
    # inverse input and the number of clipped values
    full = list(Y[:POINTS]) + [(0, 0)]
    full[0] = (0, 0)
    Zs = []
    clipped = 0

    def clip(v):
        nonlocal clipped
        clipped += sat(v, 18) != v
        return sat(v, 18)

    for k in range(POINTS):
        y, mirror = full[k], full[POINTS - k]
        p = (rnd(y[0] + mirror[0], 1), rnd(y[1] - mirror[1], 1))
        q = (rnd(y[0] - mirror[0], 1), rnd(y[1] + mirror[1], 1))
        w = twiddle(k, 512)
        product = cmul(q, (w[0], -w[1]))
        r = (clip(rnd(product[0], 16)), clip(rnd(product[1], 16)))
        Zs.append((clip(p[0] - r[1]), clip(p[1] + r[0])))
    return Zs, clipped


# NCO and detector step

def nco(index):
    angle = 2 * math.pi * index / 4096
    return rhaz(65536 * math.cos(angle)), rhaz(65536 * math.sin(angle))


def detector_bin(F):
    return (F + (1 << 22)) >> 23


def detector_step(Xb, F, K, C, phi, I, Q, r, gain, frozen):
    # one processed detector
    index = ((phi + 2048) >> 12) % 4096
    cs, sn = nco(index)

    product = cmul(Xb, (cs, -sn))
    D = (sat(rnd(product[0], 16), 18), sat(rnd(product[1], 16), 18))

    product = cmul(D, K)
    P = (sat(rnd(product[0], 16), 18), sat(rnd(product[1], 16), 18))

    if not frozen:
        I = sat(I + P[0] * (1 << gain), 32)
        Q = sat(Q + P[1] * (1 << gain), 32)

    N = (I >> 14, Q >> 14)
    Nr = (rnd(N[0] * r, 16), rnd(N[1] * r, 16))
    Cr = rnd(C * r, 16)

    product = cmul(Nr, (cs, sn))
    n_d = (sat(rnd(product[0], 16), 18), sat(rnd(product[1], 16), 18))
    c_d = (sat(rnd(Cr * cs, 15), 18), sat(rnd(Cr * sn, 15), 18))

    phi = (phi + F) % (1 << 24)
    return n_d, c_d, (phi, I, Q)


def engine_frame(X, detectors, states, r, gain, frozen):
    # bins and states of one module frame
    nuller = [[0, 0] for _ in range(POINTS)]
    carrier = [[0, 0] for _ in range(POINTS)]
    new_states = []
    for (F, K, C, enable), state in zip(detectors, states):
        b = detector_bin(F)
        if not enable or not 1 <= b <= 255:
            new_states.append((0, 0, 0))
            continue
        n_d, c_d, state = detector_step(X[b], F, K, C, *state, r, gain, frozen)
        new_states.append(state)
        for total, part in ((nuller[b], n_d), (carrier[b], c_d)):
            total[0] += part[0]
            total[1] += part[1]
    clip = [[(sat(v[0], 18), sat(v[1], 18)) for v in comb] for comb in (nuller, carrier)]
    return clip[0], clip[1], new_states
