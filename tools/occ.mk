# OCC pattern simulations
# One run: OCC_LIST (file list), OCC_PERIOD (functional period in ps),
# OCC_DOMAIN (name in messages) and OCC_LOG.
OCC_SEED ?= 1

.PHONY: occ-run
occ-run:
	poppy sim --threads 1 -f $(OCC_LIST) --top tb --seed $(OCC_SEED) \
	  -G FuncPeriod=$(OCC_PERIOD) -G 'Domain="$(OCC_DOMAIN)"' > $(OCC_LOG) 2>&1
