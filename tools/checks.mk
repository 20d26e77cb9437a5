# Simulator command of the project's own checks
# One run compiles and simulates SIM_LIST with top SIM_TOP, in four states
# and with zero delays, and writes SIM_LOG. Its exit code is the verdict.
CHECK_SIM_THREADS ?= 4

.PHONY: check-simulation
check-simulation:
	poppy sim --threads $(CHECK_SIM_THREADS) --build-threads $(CHECK_SIM_THREADS) -nospecify --seed 1 \
	  -f $(SIM_LIST) --top $(SIM_TOP) > $(SIM_LOG) 2>&1
