# Achillea-HPU build

LEVELS   := probe_lane insert_engine achillea_hpu
JOBS     ?= 4
SIGNOFF  ?= signoff
PYTHON   ?= python3

.PHONY: help test ci lock bench early model cases signoff

help:
	@echo "make test       what CI runs: lock, design, bench, early checks, flow to placement of probe_lane"
	@echo "make model      the lock protocol models (rumur)"
	@echo "make cases      regenerate tests/cases from the reference model"
	@echo "make bench      signoff design and bench checks at every level"
	@echo "make LEVEL-STAGE  one flow stage, e.g. probe_lane-place (stages: synth floorplan macros pins taps pdn scan place)"

# Continuous integration
test ci:
	bash scripts/ci.sh

lock:
	$(SIGNOFF) lock

# Function checks at every level, each in its own output folder
BENCH_CHECKS ?= lock,design,bench
bench:
	@for level in $(LEVELS); do \
	    echo "== $$level: $(BENCH_CHECKS)"; \
	    $(SIGNOFF) run signoff/$$level.toml -j $(JOBS) --only $(BENCH_CHECKS) --out build/signoff/$$level-function || exit 1; \
	done

# Protocol models
model:
	bash formal/run_models.sh

# Generated test vectors
cases:
	$(PYTHON) model/make_cases.py

include flow/flow.mk
