# B0 interface ECO stages
# Read after flow/flow.mk with LEVEL=achillea_hpu, so that B0 chains from the A0 top's final stage and its key.

B0_DIR       = $(PROJECT_DIR)/build/b0
export B0_SCRIPTS = $(PROJECT_DIR)/eco
B0_CORES    ?= 12

# Constraints
# The A0 constraints are copied and patched, and B0 reads only the copy.
B0_SDC_NAMES = $(DESIGN_NAME).sdc $(DESIGN_NAME)_func.sdc $(DESIGN_NAME)_shift.sdc $(DESIGN_NAME)_flow.sdc
B0_SDC_SOURCES = $(addprefix $(PROJECT_DIR)/constraints/,$(B0_SDC_NAMES)) $(B0_SCRIPTS)/b0_constraints.patch
B0_SDC_DIR   = $(B0_DIR)/constraints
export B0_FLOW_SDC = $(B0_SDC_DIR)/$(DESIGN_NAME)_flow.sdc
export B0_SDC_DIR

$(B0_SDC_DIR)/patched: $(B0_SDC_SOURCES)
	@echo "== B0: constraints patched from A0"
	rm -rf $(B0_DIR)/constraints.tmp
	mkdir -p $(B0_DIR)/constraints.tmp/constraints
	cp $(addprefix $(PROJECT_DIR)/constraints/,$(B0_SDC_NAMES)) $(B0_DIR)/constraints.tmp/constraints/
	patch -p1 -s -d $(B0_DIR)/constraints.tmp --no-backup-if-mismatch < $(B0_SCRIPTS)/b0_constraints.patch
	rm -rf $(B0_SDC_DIR)
	mv $(B0_DIR)/constraints.tmp/constraints $(B0_SDC_DIR)
	rmdir $(B0_DIR)/constraints.tmp
	touch $@

# ECO settings
# The exit span is the stretch of the north edge that the A0 pin plan leaves free; the exit pins take its west end,
# x 2 to 62 um, 0.10 um apart on M5 and M7 in turn (0.21 um on each layer). An exit wire longer than
# B0_REPEATER_LENGTH gets a repeater: A0's output buffers drive up to 113.6 um to the west edge, and no B0 exit wire
# is that long, so none gets one.
export B0_EXIT_SPAN       ?= 160
export B0_EXIT_PINS_TO    ?= 62
export B0_REPEATER_LENGTH ?= 115
export B0_REPEATER_CELL   ?= BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG)
export B0_REPEATER_BAND   ?= 9
export B0_RANK_MARGIN     ?= 5
export B0_RANK_TRIALS     ?= 40
export B0_FILL_REACH      ?= 5
# The changed nets are routed globally with every A0 wire held; then every signal net is routed again in detail from
# its guides (B0_ROUTE_FULL = 1), with as many passes as the A0 route stage. The held-wire route of the changed nets
# alone (B0_ROUTE_FULL = 0) began at 39,863 markers on final 2569e520 and had 35,813 after its second pass: the
# pass-through's new exit nets cross the north-west corner, where the held A0 wires leave few free tracks.
export B0_ROUTE_FULL          ?= 1
export B0_ROUTE_END_ITERATION ?= $(if $(filter 1,$(B0_ROUTE_FULL)),$(ROUTE_END_ITERATION),$(ECO_ROUTE_END_ITERATION))
export B0_ROUTE_ROUNDS        ?= $(ECO_ROUTE_ROUNDS)

# Stage keys, chained from the A0 final stage
B0_SETTINGS_eco   = $(LATE_SETTINGS) B0_EXIT_SPAN B0_EXIT_PINS_TO B0_REPEATER_LENGTH B0_REPEATER_CELL B0_REPEATER_BAND B0_RANK_MARGIN \
                    B0_RANK_TRIALS B0_FILL_REACH
B0_FILES_eco      = $(LATE_FILES) $(FLOW_SCRIPTS)/pin_rows.tcl $(FLOW_SCRIPTS)/hold_wires.tcl $(B0_SCRIPTS)/b0_eco.tcl \
                    $(B0_SDC_SOURCES)
B0_SETTINGS_route = $(LATE_SETTINGS) B0_CORES B0_ROUTE_FULL B0_ROUTE_END_ITERATION B0_ROUTE_ROUNDS \
                    UPPER_ROUTING_LAYERS UPPER_ROUTING_ADJUSTMENT ROUTING_ADJUSTMENT CONGESTION_ITERATIONS
B0_FILES_route    = $(LATE_FILES) $(addprefix $(B0_SCRIPTS)/,b0_route.tcl b0_route_first.tcl b0_route_full.tcl \
                    b0_route_finish.tcl) \
                    $(FLOW_SCRIPTS)/hold_wires.tcl $(FLOW_SCRIPTS)/eco_round.tcl
B0_SETTINGS_final = $(final_SETTINGS)
B0_FILES_final    = $(final_FILES) $(B0_SCRIPTS)/b0_report.tcl $(B0_SDC_SOURCES)
# The A0 database is the one that the A0 keys name. B0 never builds it: make achillea_hpu-final comes first.
# It is defined ahead of the keys, which are expanded at once: defined after them, it left the B0 eco key blind to
# the A0 final stage, so that B0 kept an eco built on an earlier A0 database.
B0_A0_FINAL   ?= $(call stage_dir,final)/final.odb
B0_PREVIOUS_eco   = $(B0_A0_FINAL)
B0_PREVIOUS_route = $(B0_KEY_eco)
B0_PREVIOUS_final = $(B0_KEY_route)
$(foreach stage,eco route final,$(eval B0_KEY_$(stage) := $(call stage_key,B0 $(B0_PREVIOUS_$(stage)) \
    $(call setting_values,$(B0_SETTINGS_$(stage))),$(B0_FILES_$(stage)))))
b0_stage_dir = $(B0_DIR)/$(1)-$(B0_KEY_$(1))

B0_INPUT_eco   = $(B0_A0_FINAL)
B0_INPUT_route = $(call b0_stage_dir,eco)/eco.odb
B0_INPUT_final = $(call b0_stage_dir,route)/route.odb
B0_SCRIPT_eco   = $(B0_SCRIPTS)/b0_eco.tcl
B0_SCRIPT_route = $(B0_SCRIPTS)/b0_route.tcl
B0_SCRIPT_final = $(FLOW_SCRIPTS)/final.tcl

.PHONY: b0-eco b0-route b0-final b0-keys b0-count b0-count-bad

# Each stage writes its database under a temporary name, so a failed run leaves no output
define b0_stage
$(call b0_stage_dir,$(1))/$(1).odb: | $(if $(filter eco,$(1)),,$(B0_INPUT_$(1))) $(B0_SDC_DIR)/patched
	@echo "== B0: $(1), key $(B0_KEY_$(1))"
	@test -f $(B0_INPUT_$(1)) || { echo "B0: $(B0_INPUT_$(1)) is not built"; exit 1; }
	mkdir -p $$(@D)
	cd $$(@D) && STAGE_INPUT=$(B0_INPUT_$(1)) STAGE_OUTPUT=$$(@D)/$(1).tmp.odb STAGE_DIR=$$(@D) \
	    bash -o pipefail -c 'openroad -exit -no_init -no_splash -threads $(B0_CORES) $(B0_SCRIPT_$(1)) 2>&1 | tee $(1).log'
	$(B0_REPORT_$(1))
	mv $$(@D)/$(1).tmp.odb $$@

b0-$(1): $(call b0_stage_dir,$(1))/$(1).odb
	ln -sfn $(1)-$(B0_KEY_$(1)) $(B0_DIR)/$(1)
endef

# Timing in each mode from the stage's extracted wires, against the B0 constraints
define B0_TIMING
for mode in func shift; do \
	    echo "== B0: $$$$mode timing"; \
	    cd $$(@D) && REPORT_MODE=$$$$mode STAGE_INPUT=$$(@D)/$$(basename $$(@F)).tmp.odb STAGE_DIR=$$(@D) \
	    STAGE_SPEF=$$(@D)/$$(basename $$(@F)).spef \
	    openroad -exit -no_init -no_splash -threads $(B0_CORES) $(B0_SCRIPTS)/b0_report.tcl \
	    > report_$$$$mode.log 2>&1 || { tail -30 report_$$$$mode.log; exit 1; }; \
	    cat reports/$$$${mode}_timing.txt; \
	done
endef
B0_REPORT_route = $(B0_TIMING)

# Stream the GDS as the A0 final stage does
define B0_REPORT_final
$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH_FILE) \
	    --output $$(@D)/klayout.lyt --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --reference-dir $$(@D)
	cd $$(@D) && klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$$(@D)/final.def \
	    -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$$(@D)/final.gds \
	    -rd tech_file=$$(@D)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > stream.log 2>&1 \
	    || { tail -30 stream.log; exit 1; }
	! grep -E "WARNING|ERROR" $$(@D)/stream.log | grep -v "Matches GDS_ALLOW_EMPTY"
	$(B0_TIMING)
endef

$(foreach stage,eco route final,$(eval $(call b0_stage,$(stage))))

# Stable names for the B0 sign-off configuration
b0-final: b0-links
.PHONY: b0-links
b0-links: $(call b0_stage_dir,final)/final.odb
	for file in final.odb final.gds final.v final.def final.spef; do \
	    ln -sfn final-$(B0_KEY_final)/$$file $(B0_DIR)/$$file; \
	done

b0-keys:
	@echo "a0_final $(B0_A0_FINAL)"
	@$(foreach stage,eco route final,echo "$(stage) $(B0_KEY_$(stage))";)

# Hand-off views of B0, written as the A0 views are, against the B0 constraints
B0_KEY_views := $(call stage_key,B0 $(B0_KEY_final) $(call setting_values,$(views_SETTINGS)),$(views_FILES) \
    $(B0_SDC_SOURCES))
B0_VIEWS_DIR  = $(B0_DIR)/views-$(B0_KEY_views)
.PHONY: b0-views
$(B0_VIEWS_DIR)/$(DESIGN_NAME).lef: | $(call b0_stage_dir,final)/final.odb
	@echo "== B0: views, key $(B0_KEY_views)"
	mkdir -p $(@D)
	@cd $(@D) && for corner in $(VIEW_CORNERS); do \
	    echo "== B0: $$corner view"; \
	    case $$corner in \
	        slow) libs='$(slow_VIEW_LIBS)' ;; \
	        typical) libs='$(typical_VIEW_LIBS)' ;; \
	        fast) libs='$(fast_VIEW_LIBS)' ;; \
	    esac; \
	    VIEW_CORNER=$$corner VIEW_LIB_FILES="$$libs" STAGE_INPUT=$(call b0_stage_dir,final)/final.odb \
	    VIEW_SPEF=$(call b0_stage_dir,final)/final.spef STAGE_DIR=$(@D) FLOW_SDC=$(B0_FLOW_SDC) \
	    openroad -exit -no_init -no_splash -threads $(B0_CORES) $(FLOW_SCRIPTS)/write_views.tcl \
	        > views_$$corner.log 2>&1 || { tail -30 views_$$corner.log; exit 1; }; \
	    grep -E "^(Wrote|View)" views_$$corner.log; \
	done
	cp $(call b0_stage_dir,final)/final.v $(@D)/$(DESIGN_NAME).v
	mv $(@D)/$(DESIGN_NAME).tmp.lef $@

# The records are the A0 views' records and each B0 stage's key, logs and reports
b0-views: b0-final $(B0_VIEWS_DIR)/$(DESIGN_NAME).lef views
	cp $(call b0_stage_dir,final)/final.gds $(B0_VIEWS_DIR)/$(DESIGN_NAME).gds
	cp $(addprefix $(B0_SDC_DIR)/,$(DESIGN_NAME).sdc $(DESIGN_NAME)_func.sdc $(DESIGN_NAME)_shift.sdc) $(B0_VIEWS_DIR)/
	ln -f $(call b0_stage_dir,final)/final.odb $(B0_VIEWS_DIR)/$(DESIGN_NAME).odb
	for corner in $(VIEW_CORNERS); do \
	    ln -f $(call b0_stage_dir,final)/final.spef $(B0_VIEWS_DIR)/$(DESIGN_NAME)_$$corner.spef; \
	done
	rm -f $(B0_VIEWS_DIR)/$(DESIGN_NAME).spef
	rm -rf $(B0_VIEWS_DIR)/records
	cp -r $(call stage_dir,views)/records $(B0_VIEWS_DIR)/records
	@$(foreach stage,eco route final,echo "b0-$(stage) $(B0_KEY_$(stage))" >> $(B0_VIEWS_DIR)/records/keys.txt;)
	@echo "b0-views $(B0_KEY_views)" >> $(B0_VIEWS_DIR)/records/keys.txt
	@for stage in eco route final; do \
	    source=$(B0_DIR)/$$stage-$$(grep "^b0-$$stage " $(B0_VIEWS_DIR)/records/keys.txt | cut -d' ' -f2); \
	    mkdir -p $(B0_VIEWS_DIR)/records/b0-$$stage; \
	    find $$source/ -maxdepth 1 \( -name '*.log' -o -name '*.txt' \) -exec cp {} $(B0_VIEWS_DIR)/records/b0-$$stage/ \; ; \
	    [ ! -d $$source/reports ] || cp -r $$source/reports/. $(B0_VIEWS_DIR)/records/b0-$$stage/; \
	done
	ln -sfn views-$(B0_KEY_views) $(B0_DIR)/views

# Count the instances that B0 adds or moves against the A0 database
B0_COUNT_LIMIT ?= 3000
B0_COUNT_DIR    = $(B0_DIR)/count
b0-count: b0-final
	@echo "== B0: instances added or moved, A0 $(B0_A0_FINAL)"
	mkdir -p $(B0_COUNT_DIR)
	@cd $(B0_COUNT_DIR) && ECO_START=$(B0_A0_FINAL) ECO_RESULT=$(call b0_stage_dir,final)/final.odb \
	    ECO_LIMIT=$(B0_COUNT_LIMIT) ECO_LISTING=$(B0_COUNT_DIR)/changes.txt \
	    openroad -exit -no_init -no_splash -threads 1 $(PROJECT_DIR)/scripts/eco_count.tcl > count.log 2>&1; \
	    status=$$?; grep "^eco_count" count.log; exit $$status

# Show that the count fails on a database with 3,001 cells moved
B0_COUNT_BAD_DIR = $(B0_DIR)/count-bad
b0-count-bad:
	@echo "== B0: eco_count on the A0 database with 3,001 cells moved, which must fail"
	mkdir -p $(B0_COUNT_BAD_DIR)
	@test -f $(B0_A0_FINAL) || { echo "b0-count-bad: $(B0_A0_FINAL) is not built"; exit 1; }
	cd $(B0_COUNT_BAD_DIR) && PLANT_INPUT=$(B0_A0_FINAL) PLANT_OUTPUT=$(B0_COUNT_BAD_DIR)/moved.odb \
	    openroad -exit -no_init -no_splash -threads 1 $(B0_SCRIPTS)/plant_moves.tcl > plant.log 2>&1 \
	    || { tail -20 $(B0_COUNT_BAD_DIR)/plant.log; exit 1; }
	@cd $(B0_COUNT_BAD_DIR) && if ECO_START=$(B0_A0_FINAL) ECO_RESULT=$(B0_COUNT_BAD_DIR)/moved.odb \
	        ECO_LIMIT=$(B0_COUNT_LIMIT) openroad -exit -no_init -no_splash -threads 1 \
	        $(PROJECT_DIR)/scripts/eco_count.tcl > count.log 2>&1; then \
	    grep "^eco_count" count.log; echo "b0-count-bad: FAIL, 3,001 moved cells passed"; exit 1; \
	fi
	@grep "^eco_count" $(B0_COUNT_BAD_DIR)/count.log
	@grep -q "^eco_count: logic added 0, moved 3001," $(B0_COUNT_BAD_DIR)/count.log || { \
	    echo "b0-count-bad: FAIL, the count did not find exactly the 3,001 moved cells"; exit 1; }
	@echo "b0-count-bad: PASS, the moved cells were counted and the count failed"
