# Readout bit-exact model

import ctypes
import os
import sys

# The model's matrix work is small, and a threaded BLAS slows it down badly on a shared host
for _name in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "1")


def _limit_loaded_blas():
    # Limit an OpenBLAS that numpy loaded before this package could set the variables
    try:
        with open("/proc/self/maps") as maps:
            paths = {line.split()[-1] for line in maps if "openblas" in line.lower()}
    except OSError:
        return
    for path in paths:
        try:
            library = ctypes.CDLL(path)
        except OSError:
            continue
        for symbol in ("scipy_openblas_set_num_threads64_", "openblas_set_num_threads64_",
                       "openblas_set_num_threads"):
            function = getattr(library, symbol, None)
            if function is not None:
                function(1)
                break


if "numpy" in sys.modules:
    _limit_loaded_blas()
