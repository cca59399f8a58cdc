# ============================================================================
# sim.mk : simulator command lines of the gate and reset checks
# ============================================================================

SIM_THREADS ?= 3

# Four-state run from an all-X start, without timing. The check scripts fill
# in {files}, a file list, and {top}, the harness module, and add plusargs.
# Timing is off because the netlists carry no delays, and the kit's timing
# checks would only flag zero-delay races.
SIM_FOUR_STATE = $(SIM_TOOL) sim -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
    -f {files} --top {top}
