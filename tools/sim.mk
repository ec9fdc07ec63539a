# ============================================================================
# sim.mk  Simulator command for the scan and reset simulations
# ============================================================================

SIM_THREADS ?= 3
SIM         := poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed 1
SIM_TOP     := --top

# Kit cell models without path delays or timing checks
SIM_GATES   := -nospecify
