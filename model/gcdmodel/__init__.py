"""Bit-exact reference model of Garonne-GCD."""

import os

# The model needs numpy only for table builds, so its BLAS pool stays at one thread.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
