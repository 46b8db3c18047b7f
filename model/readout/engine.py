# Detector engine

import numpy as np

from .fixed import rhaz, rnd, sat

BINS = 256
NCO_SIZE = 4096
PHASE_BITS = 24
INTEGRATOR_SHIFT = 14
RAMP_FULL = 65536
FIELDS = ("F", "Kre", "Kim", "C", "enable")
STATE = ("phi", "I", "Q")


def nco_tables():
    i = np.arange(NCO_SIZE)
    return (rhaz(65536 * np.cos(2 * np.pi * i / NCO_SIZE)),
            rhaz(65536 * np.sin(2 * np.pi * i / NCO_SIZE)))


COS, SIN = nco_tables()


def bin_of(F):
    return (np.asarray(F, dtype=np.int64) + (1 << 22)) >> 23


def empty_table(shape):
    return {name: np.zeros(shape, dtype=np.int64) for name in FIELDS}


def empty_state(shape):
    return {name: np.zeros(shape, dtype=np.int64) for name in STATE}


def _scatter(values, bins, active):
    lead = values.shape[:-1]
    rows = np.broadcast_to(np.arange(int(np.prod(lead, dtype=np.int64))).reshape(lead + (1,)),
                           values.shape)
    total = np.zeros(lead + (BINS,), dtype=np.int64).reshape(-1, BINS)
    np.add.at(total, (rows[active], bins[active]), values[active])
    return sat(total.reshape(lead + (BINS,)), 18)


def step(X, table, state, r, gain, frozen, warmup):
    F = np.asarray(table["F"], dtype=np.int64)
    lead = F.shape[:-1]
    zeros_bins = (np.zeros(lead + (BINS,), dtype=np.int64),
                  np.zeros(lead + (BINS,), dtype=np.int64))
    warmup = np.asarray(warmup, dtype=bool)
    if warmup.all():
        return zeros_bins, zeros_bins, empty_state(F.shape)

    def lead_axis(v, dtype=np.int64):
        return np.broadcast_to(np.asarray(v, dtype=dtype), lead)[..., None]

    r = lead_axis(r)
    gain = lead_axis(gain)
    frozen = lead_axis(frozen, bool)
    warm = lead_axis(warmup, bool)

    b = bin_of(F)
    active = (np.asarray(table["enable"]) & 1).astype(bool) & (b >= 1) & (b <= BINS - 1) & ~warm
    b = np.where(active, b, 0)

    # look up the NCO
    phi = np.asarray(state["phi"], dtype=np.int64)
    index = ((phi + 2048) >> 12) % NCO_SIZE
    cs, sn = COS[index], SIN[index]

    # demodulate the detector's bin
    xr = np.take_along_axis(np.asarray(X[0], dtype=np.int64), b, axis=-1)
    xi = np.take_along_axis(np.asarray(X[1], dtype=np.int64), b, axis=-1)
    d_re = sat(rnd(xr * cs + xi * sn, 16), 18)
    d_im = sat(rnd(xi * cs - xr * sn, 16), 18)

    # apply the phase coefficient
    k_re = np.asarray(table["Kre"], dtype=np.int64)
    k_im = np.asarray(table["Kim"], dtype=np.int64)
    p_re = sat(rnd(d_re * k_re - d_im * k_im, 16), 18)
    p_im = sat(rnd(d_re * k_im + d_im * k_re, 16), 18)

    # integrate unless frozen
    I = np.asarray(state["I"], dtype=np.int64)
    Q = np.asarray(state["Q"], dtype=np.int64)
    I = np.where(frozen, I, sat(I + (p_re << gain), 32))
    Q = np.where(frozen, Q, sat(Q + (p_im << gain), 32))
    I = np.where(active, I, 0)
    Q = np.where(active, Q, 0)

    # scale by the ramp
    n_re = rnd((I >> INTEGRATOR_SHIFT) * r, 16)
    n_im = rnd((Q >> INTEGRATOR_SHIFT) * r, 16)
    c_r = rnd(np.asarray(table["C"], dtype=np.int64) * r, 16)

    # modulate both combs
    null_re = sat(rnd(n_re * cs - n_im * sn, 16), 18)
    null_im = sat(rnd(n_re * sn + n_im * cs, 16), 18)
    carrier_re = sat(rnd(c_r * cs, 15), 18)
    carrier_im = sat(rnd(c_r * sn, 15), 18)

    nuller = (_scatter(null_re, b, active), _scatter(null_im, b, active))
    carrier = (_scatter(carrier_re, b, active), _scatter(carrier_im, b, active))

    # advance the phase
    phi = np.where(active, (phi + F) % (1 << PHASE_BITS), 0)
    return nuller, carrier, {"phi": phi, "I": I, "Q": Q}
