# B0 interface ECO

B0_MK   := $(abspath $(lastword $(MAKEFILE_LIST)))
B0_ROOT := $(abspath $(dir $(B0_MK))..)
B0_FLOW  = $(MAKE) -f $(B0_ROOT)/flow/flow.mk -f $(B0_ROOT)/eco/b0_flow.mk LEVEL=achillea_hpu

.PHONY: achillea_hpu_b0 b0-eco b0-route b0-final b0-views b0-keys b0-count b0-count-bad b0-signoff b0-reports

# B0 starts from the A0 top's final database, which is built first
achillea_hpu_b0:
	$(MAKE) -C $(B0_ROOT) achillea_hpu-final
	$(B0_FLOW) b0-views

b0-eco b0-route b0-final b0-views b0-keys b0-count b0-count-bad:
	$(B0_FLOW) $@

# Sign-off of B0 in its own output folder
b0-signoff: achillea_hpu_b0 b0-count
	cd $(B0_ROOT) && $(SIGNOFF) run signoff/achillea_hpu_b0.toml -j $(JOBS) --out build/signoff/achillea_hpu_b0

# The project's own reports on B0: flat timing with the partitions, the pass-through latency and the rank port
# budgets, from the netlist and parasitics that its sign-off run writes
B0_SIGNOFF_OUT = $(B0_ROOT)/build/signoff/achillea_hpu_b0
b0-reports:
	@status=0; \
	for target in reports-flat reports-pass-through; do \
	    $(MAKE) --no-print-directory -C $(B0_ROOT) $$target REPORT_BUILD=$(B0_ROOT)/build/reports/b0 \
	        achillea_hpu_DB=$(B0_ROOT)/build/b0/final.odb achillea_hpu_NETLIST=$(B0_SIGNOFF_OUT)/layout/final.v \
	        achillea_hpu_PARASITICS=$(B0_SIGNOFF_OUT)/parasitics \
	        achillea_hpu_SDC_func=$(B0_ROOT)/build/b0/constraints/achillea_hpu_func.sdc \
	        achillea_hpu_SDC_shift=$(B0_ROOT)/build/b0/constraints/achillea_hpu_shift.sdc || status=1; \
	done; \
	exit $$status
