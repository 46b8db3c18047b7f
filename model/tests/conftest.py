# Model test setup

import os
import sys

# Keep NumPy to one thread, as the model does, because the tests run on one core
for name in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(name, "1")

import numpy as np
import pytest

MODEL = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
if MODEL not in sys.path:
    sys.path.insert(0, MODEL)


@pytest.fixture
def rng():
    return np.random.default_rng(20)
