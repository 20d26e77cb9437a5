# Murphi models of the replication protocol and the core pipeline

MURPHI_MODELS := replication pipeline

.PHONY: model model-mutants

model:
	@status=0; \
	for name in $(MURPHI_MODELS); do \
	  sh models/run_model.sh $$name || status=1; \
	done; \
	exit $$status

# Each mutant breaks one rule of the design and must be caught.
model-mutants:
	@status=0; \
	grep -v '^#' models/mutants.txt | { \
	  while IFS='	' read -r name expected mutation; do \
	    sh models/run_model.sh $$name "$$mutation" "$$expected" || status=1; \
	  done; \
	  exit $$status; \
	}
