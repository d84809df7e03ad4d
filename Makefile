# Achillea-HPU build

LEVELS   := probe_lane insert_engine achillea_hpu
JOBS     ?= 4
SIGNOFF  ?= signoff
PYTHON   ?= python3

.PHONY: help test ci lock bench early model cases signoff signoff-levels

help:
	@echo "make test       what CI runs: lock, design, bench, early checks, flow to placement of probe_lane"
	@echo "make model      the lock protocol models (rumur) and the release queue bound proof (sby)"
	@echo "make cases      regenerate tests/cases from the reference model"
	@echo "make bench      signoff design and bench checks at every level"
	@echo "make signoff    every level rebuilt to GDS, the signoff command at each, and the project's own checks"
	@echo "make handoff    the hand-off views of each partition and of both revisions of the top, and their listing"
	@echo "make LEVEL-STAGE  one flow stage, e.g. probe_lane-final (stages: synth floorplan macros pins taps pdn scan"
	@echo "                place cts grt route_init route eco final views; route_init is the top's alone)"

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

# Sign-off
# Each level is rebuilt to GDS, partitions first, because the top reads their views, and the signoff command then
# judges each level in its default output folder, where the top's levels check finds the partitions' runs. The
# project's own checks follow: scan shift and four-state simulations, flat timing and the cross-level reports.
FLOW_CORES  ?= 6
ROUTE_CORES ?= 4
signoff:
	@status=0; \
	$(MAKE) signoff-levels || status=1; \
	for check in scan-sim scan-sim-bad xprop-sim xprop-sim-bad reports reports-bad bench-bad b0-count b0-count-bad \
	             b0-reports views-list views-list-bad vt-swap-bad; do \
	    $(MAKE) $$check || { echo "== $$check: FAILED"; status=1; }; \
	done; \
	exit $$status

signoff-levels:
	$(MAKE) probe_lane-views insert_engine-views NUM_CORES=$(FLOW_CORES) ROUTE_CORES=$(ROUTE_CORES)
	$(MAKE) achillea_hpu-views NUM_CORES=$(FLOW_CORES)
	$(MAKE) achillea_hpu_b0 NUM_CORES=$(FLOW_CORES)
	@status=0; for level in $(LEVELS); do \
	    echo "== $$level: signoff run"; \
	    $(SIGNOFF) run signoff/$$level.toml -j $(JOBS) --out build/signoff/$$level || status=1; \
	done; \
	echo "== achillea_hpu_b0: signoff run"; \
	$(SIGNOFF) run signoff/achillea_hpu_b0.toml -j $(JOBS) --out build/signoff/achillea_hpu_b0 || status=1; \
	exit $$status

# Hand-off views of every level and of both revisions of the top, listed into the run records
VIEW_FOLDERS = probe_lane=build/probe_lane/views insert_engine=build/insert_engine/views \
               achillea_hpu=build/achillea_hpu/views achillea_hpu_b0=build/b0/views
.PHONY: handoff views-list views-list-bad vt-swap-bad
handoff:
	$(MAKE) probe_lane-views insert_engine-views NUM_CORES=$(FLOW_CORES) ROUTE_CORES=$(ROUTE_CORES)
	$(MAKE) achillea_hpu-views NUM_CORES=$(FLOW_CORES)
	$(MAKE) achillea_hpu_b0 NUM_CORES=$(FLOW_CORES)
	$(MAKE) views-list

views-list:
	bash scripts/list_views.sh runs/views.rst $(VIEW_FOLDERS)

# Show that the listing fails on a set with a view missing
views-list-bad:
	rm -rf build/views-bad
	mkdir -p build/views-bad
	cp -rs $(abspath build/probe_lane/views)/. build/views-bad/
	rm build/views-bad/probe_lane_fast.lib
	@if bash scripts/list_views.sh build/views-bad/listing.rst probe_lane=build/views-bad; then \
	    echo "views-list-bad: FAIL, a set without its fast Liberty passed"; exit 1; \
	fi
	@echo "views-list-bad: PASS, the missing view failed the listing"

# Show that the eco stage's threshold-voltage swap stops on a master of another outline, on the lane's final database
vt-swap-bad:
	$(MAKE) -f flow/flow.mk LEVEL=probe_lane open STAGE=final SCRIPT=tests/flow/vt_swap_bad.tcl \
	    NUM_CORES=$(FLOW_CORES) ROUTE_CORES=$(ROUTE_CORES) 2>&1 | tee build/vt_swap_bad.log | grep '^vt-swap-bad'
	grep -q '^vt-swap-bad: PASS' build/vt_swap_bad.log

# Protocol models
model:
	bash formal/run_models.sh
	$(MAKE) release-bound

# Generated test vectors
cases:
	$(PYTHON) model/make_cases.py

include flow/flow.mk
include scripts/reports.mk
include scripts/sim.mk
include eco/b0.mk
