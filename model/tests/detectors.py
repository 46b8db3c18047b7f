# Detector tables and spectra for engine tests

import numpy as np

from readout import engine

BINS = 256
ONE = 65536


def table(F, K_re=ONE, K_im=0, C=0, enable=1):
    F = np.atleast_2d(np.asarray(F, dtype=np.int64))
    fields = engine.empty_table(F.shape)
    fields["F"][:] = F
    fields["Kre"][:] = K_re
    fields["Kim"][:] = K_im
    fields["C"][:] = C
    fields["enable"][:] = enable
    return fields


def state(shape, phi=0, I=0, Q=0):
    values = engine.empty_state(shape)
    values["phi"][:] = phi
    values["I"][:] = I
    values["Q"][:] = Q
    return values


def spectrum(rows, bins=(), value=(0, 0)):
    re = np.zeros((rows, BINS), dtype=np.int64)
    im = np.zeros((rows, BINS), dtype=np.int64)
    for b in bins:
        re[:, b], im[:, b] = value
    return re, im


def centre(b, offset=0):
    return b * (1 << 23) + offset
