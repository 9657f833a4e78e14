# ============================================================================
# __init__.py  Bit-exact model of the calibration board data path
# ============================================================================
import os

# The build machine is shared, so BLAS keeps to two threads unless told more
os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")
os.environ.setdefault("OMP_NUM_THREADS", "2")
