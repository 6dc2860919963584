# Fast grade (make LEVEL=ssbv_fast): release 1.1 at 153.6 MHz. The bench patch
# comes before the RTL patch, and the constraints of its own clocks stand in
# constraints/fast.
DERIVATIVE_PATCHES := eco/eco1/eco1.patch derivative/fast_bench.patch derivative/fast.patch
SDC_DIR := constraints/fast
