# Fixed-point operator tests

import numpy as np

from readout import fixed


def test_round_half_up():
    v = np.array([-5, -4, -3, -2, -1, 0, 1, 2, 3, 4, 5])
    assert fixed.rnd(v, 1).tolist() == [-2, -2, -1, -1, 0, 0, 1, 1, 2, 2, 3]
    assert fixed.rnd(v, 0).tolist() == v.tolist()
    assert fixed.rnd(np.array([-(1 << 15), (1 << 15) - 1, 1 << 15, -(1 << 15) - 1]), 16).tolist() == [0, 0, 1, -1]
    big = np.array([(1 << 40) + (1 << 15), -(1 << 40) - (1 << 15) - 1])
    assert fixed.rnd(big, 16).tolist() == [(1 << 24) + 1, -(1 << 24) - 1]


def test_saturation_uses_the_full_range():
    assert fixed.sat(np.array([-(1 << 20), -(1 << 17), (1 << 17) - 1, 1 << 17]), 18).tolist() == \
        [-(1 << 17), -(1 << 17), (1 << 17) - 1, (1 << 17) - 1]
    assert fixed.sat(np.array([1 << 40, -(1 << 40)]), 32).tolist() == [(1 << 31) - 1, -(1 << 31)]


def test_complex_product_is_exact():
    a = (np.array([131071, -131072, 3]), np.array([-131072, -131072, -7]))
    b = (np.array([65536, -131072, 11]), np.array([131071, -131072, 13]))
    re, im = fixed.cmul(a, b)
    for k in range(3):
        expected = complex(int(a[0][k]), int(a[1][k])) * complex(int(b[0][k]), int(b[1][k]))
        assert (int(re[k]), int(im[k])) == (int(expected.real), int(expected.imag))


def test_round_half_away_from_zero():
    assert fixed.rhaz(np.array([-2.5, -1.5, -0.5, 0.49, 0.5, 1.5, 2.5])).tolist() == [-3, -2, -1, 0, 1, 2, 3]
