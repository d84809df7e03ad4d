# Physical design flow

FLOW_MK     := $(abspath $(lastword $(MAKEFILE_LIST)))
PROJECT_DIR := $(abspath $(dir $(FLOW_MK))..)
FLOW_HOME   ?= /opt/orfs/flow
FLOW_LEVELS  = probe_lane insert_engine achillea_hpu
FLOW_STAGES  = synth floorplan macros pins taps pdn scan place cts grt route_init route eco final views
PARTITION_LEVELS = probe_lane insert_engine

# Level targets such as probe_lane-place
FLOW_TARGETS = $(foreach level,$(FLOW_LEVELS),$(foreach stage,$(FLOW_STAGES),$(level)-$(stage)))

.PHONY: $(FLOW_TARGETS) flow-check-bad
$(FLOW_TARGETS):
	$(MAKE) -f $(FLOW_MK) LEVEL=$(firstword $(subst -, ,$@)) $(lastword $(subst -, ,$@))

# The top's layout stages read the partitions' views, so those are brought up to date first. Its synthesis
# keeps the partitions as black boxes and needs none.
$(filter-out achillea_hpu-synth,$(filter achillea_hpu-%,$(FLOW_TARGETS))): $(addsuffix -views,$(PARTITION_LEVELS))

# Show that the floorplan check and the stage checks reject a bad lane, each for the faults planted for it
FLOORPLAN_FAULTS = utilization keep-out "macro orientation" "pin side" chains
flow-check-bad:
	@echo "== check_floorplan on tests/cases/check_floorplan_bad, which must fail"
	@cd $(PROJECT_DIR) && mkdir -p build/flow && PROJECT_DIR=$(PROJECT_DIR) FLOW_HOME=$(FLOW_HOME) \
	    openroad -exit -no_init -no_splash tests/cases/check_floorplan_bad/run.tcl \
	        > build/flow/check_floorplan_bad.log 2>&1; \
	    status=$$?; grep -E "^(FAIL|ok) " build/flow/check_floorplan_bad.log; \
	    if [ $$status -eq 0 ]; then echo "flow-check-bad: FAIL, the bad lane passed"; exit 1; fi; \
	    for fault in $(FLOORPLAN_FAULTS); do \
	        grep -q "^FAIL $$fault" build/flow/check_floorplan_bad.log || { echo "flow-check-bad: FAIL, no $$fault finding"; exit 1; }; \
	    done
	@echo "== stage checks on tests/cases/stage_checks_bad, each of which must stop"
	@cd $(PROJECT_DIR) && PROJECT_DIR=$(PROJECT_DIR) FLOW_HOME=$(FLOW_HOME) \
	    openroad -exit -no_init -no_splash tests/cases/stage_checks_bad/run.tcl \
	        > build/flow/stage_checks_bad.log 2>&1 || { tail -5 build/flow/stage_checks_bad.log; exit 1; }; \
	    grep -E "^(FAIL|ok) " build/flow/stage_checks_bad.log
	@echo "== constraint check on a gated scan flop, which must stop with test_mode held at 1"
	@cd $(PROJECT_DIR) && PROJECT_DIR=$(PROJECT_DIR) FLOW_HOME=$(FLOW_HOME) \
	    openroad -exit -no_init -no_splash tests/cases/stage_checks_bad/shift_gate.tcl \
	        > build/flow/shift_gate.log 2>&1 || { tail -5 build/flow/shift_gate.log; exit 1; }; \
	    grep -E "^(FAIL|ok) " build/flow/shift_gate.log
	@echo "flow-check-bad: PASS, every planted fault was found"

ifneq ($(LEVEL),)

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_MODEL    = NLDM
include $(PROJECT_DIR)/flow/$(LEVEL)/config.mk
include $(PLATFORM_DIR)/config.mk

BUILD_DIR    = $(PROJECT_DIR)/build/flow/$(LEVEL)
FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts
export FLOW_SCRIPTS PROJECT_DIR
export QT_QPA_PLATFORM ?= offscreen

# Cell restrictions
# DFFHQx4 has no scan twin, so synthesis must map every flop to DFFHQN. Placement may size scan flops.
SYNTH_DONT_USE   = $(DONT_USE_CELLS) DFFHQx4_ASAP7_75t_*
export PNR_DONT_USE = $(filter-out SDF*,$(SYNTH_DONT_USE))

# Liberty for the stages after synthesis
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
ifneq ($(PARTITION_LIBS),)
SLOW_LIB_FILES += $(PARTITION_LIBS)
endif

export FLOW_SDC ?= $(PROJECT_DIR)/constraints/$(DESIGN_NAME).sdc
export SCAN_CHAINS ?= 2
export SCAN_GROUPS ?=
export PLACE_REGIONS ?=

# Liberty for hold repair after the tree, with the macros' one view in both corners
uniq = $(if $(1),$(firstword $(1)) $(call uniq,$(filter-out $(firstword $(1)),$(1))))
export FAST_LIB_FILES = $(call uniq,$(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS))
# A level that holds partitions reads each partition's fast view beside its slow one
ifneq ($(PARTITION_LIBS),)
FAST_LIB_FILES += $(subst _slow.lib,_fast.lib,$(PARTITION_LIBS))
endif

# Threads for the stages from the clock tree on, which no stage key holds, so that two levels can run side by
# side without new keys. A result is reproducible for one thread count.
ROUTE_CORES ?= $(NUM_CORES)

# Stage order and scripts
PREVIOUS_floorplan = synth
PREVIOUS_macros    = floorplan
PREVIOUS_pins      = macros
PREVIOUS_taps      = pins
PREVIOUS_pdn       = taps
PREVIOUS_scan      = pdn
PREVIOUS_place     = scan
floorplan_SCRIPT  ?= floorplan.tcl
macros_SCRIPT     ?= macro_place.tcl
pins_SCRIPT       ?= pins.tcl
taps_SCRIPT       ?= tapcell.tcl
pdn_SCRIPT        ?= pdn.tcl
scan_SCRIPT       ?= scan_swap.tcl
place_SCRIPT      ?= global_place.tcl
PREVIOUS_cts       = place
PREVIOUS_grt       = cts
# A level may route in two stages, each with a database of its own (route_init_SCRIPT): the first passes, and the
# rest from their wires
PREVIOUS_route_init = grt
PREVIOUS_route     = $(if $(route_init_SCRIPT),route_init,grt)
PREVIOUS_eco       = route
PREVIOUS_final     = $(if $(eco_SCRIPT),eco,route)
cts_SCRIPT        ?= cts.tcl
grt_SCRIPT        ?= global_route.tcl
route_SCRIPT      ?= route.tcl
final_SCRIPT      ?= final.tcl

# Stage keys
# Each stage's output sits in a folder named after a hash of its inputs' content and settings, chained through the
# stage before, so a stage is redone when what it reads changes and never for a newer date alone.
TOOL_VERSIONS := $(shell openroad -version 2>&1 | head -1) $(shell yosys -V)
stage_key = $(shell { printf '%s\n' '$(1)'; cat $(2); } | sha1sum | cut -c1-16)
setting_values = $(foreach name,$(1),$(name)=$($(name)))

COMMON_SETTINGS = DESIGN_NAME TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES PNR_DONT_USE NUM_CORES \
                  MIN_ROUTING_LAYER MAX_ROUTING_LAYER
COMMON_FILES    = $(FLOW_SCRIPTS)/load.tcl $(FLOW_SCRIPTS)/stage_checks.tcl

synth_SETTINGS     = DESIGN_NAME VERILOG_FILES ASAP7_USE_VT CORNER ADDER_MAP_FILE ABC_CLOCK_PERIOD_IN_PS ABC_AREA \
                     SYNTH_ARGS SYNTH_HDL_FRONTEND SYNTH_HIERARCHICAL SYNTH_BLACKBOXES ADDITIONAL_LIBS SYNTH_DONT_USE
synth_FILES        = $(VERILOG_FILES) $(SYNTH_CANONICALIZE_TCL) $(SDC_FILE)
# A level that holds partitions reads their views, and their content joins its keys from the floorplan on
PARTITION_VIEWS    = $(PARTITION_LEFS) $(PARTITION_LIBS)

floorplan_SETTINGS = $(COMMON_SETTINGS) DIE_HEIGHT DIE_WIDTH CORE_MARGIN CORE_UTILIZATION $(floorplan_OWN_SETTINGS)
floorplan_FILES    = $(COMMON_FILES) $(FLOW_SCRIPTS)/$(floorplan_SCRIPT) $(PARTITION_VIEWS)
macros_SETTINGS    = $(COMMON_SETTINGS) MACRO_KEEPOUT STAGING_CHANNEL STAGING_ROW_GAP STAGING_SOUTH CONTEXT_GAP \
                     STACK_GAP
macros_FILES       = $(COMMON_FILES) $(FLOW_SCRIPTS)/$(macros_SCRIPT)
pins_SETTINGS      = $(COMMON_SETTINGS) PIN_LAYERS MEMORY_PIN_SPAN
pins_FILES         = $(COMMON_FILES) $(FLOW_SCRIPTS)/$(pins_SCRIPT) $(FLOW_SCRIPTS)/pin_rows.tcl
taps_SETTINGS      = $(COMMON_SETTINGS) TAP_CELL_NAME MACRO_KEEPOUT TAP_DISTANCE
taps_FILES         = $(COMMON_FILES) $(FLOW_SCRIPTS)/$(taps_SCRIPT)
pdn_SETTINGS       = $(COMMON_SETTINGS) PDN_STRAP_PITCH MACRO_KEEPOUT $(pdn_OWN_SETTINGS)
pdn_FILES          = $(COMMON_FILES) $(FLOW_SCRIPTS)/$(pdn_SCRIPT)
scan_SETTINGS      = $(COMMON_SETTINGS)
scan_FILES         = $(COMMON_FILES) $(FLOW_SCRIPTS)/$(scan_SCRIPT)
place_SETTINGS     = $(COMMON_SETTINGS) PLACE_DENSITY SCAN_CHAINS SCAN_GROUPS PLACE_REGIONS FLOW_SDC $(place_OWN_SETTINGS)
place_FILES        = $(COMMON_FILES) $(FLOW_SCRIPTS)/$(place_SCRIPT) $(FLOW_SCRIPTS)/scan_stitch.tcl \
                     $(FLOW_SCRIPTS)/report_place.tcl $(FLOW_SCRIPTS)/save_image.tcl \
                     $(if $(PLACE_REGIONS),$(FLOW_SCRIPTS)/$(PLACE_REGIONS)) $(place_OWN_FILES) \
                     $(wildcard $(PROJECT_DIR)/constraints/$(DESIGN_NAME)*.sdc $(PROJECT_DIR)/constraints/hpu_partition.sdc)

# The stages from the clock tree on read both corners and time every mode's constraints
export SETUP_MARGIN ?= 20
export HOLD_MARGIN  ?= 10
export HOLD_BUFFER_PERCENT ?= 40
export MEMORY_CLOCK_LEAD ?= 2
export ROUTING_ADJUSTMENT ?= 0.25
export CTS_ROOT_BUFFER ?= BUFx12_ASAP7_75t_$(PRIMARY_VT_TAG)
export CTS_BUFFERS     ?= $(foreach size,4 8 12,BUFx$(size)_ASAP7_75t_$(PRIMARY_VT_TAG))
LATE_SETTINGS      = $(COMMON_SETTINGS) FAST_LIB_FILES MIN_CLK_ROUTING_LAYER SETUP_MARGIN HOLD_MARGIN \
                     HOLD_BUFFER_PERCENT FLOW_SDC
LATE_FILES         = $(COMMON_FILES) $(FLOW_SCRIPTS)/load_corners.tcl $(FLOW_SCRIPTS)/backend_checks.tcl \
                     $(FLOW_SCRIPTS)/report_stage.tcl \
                     $(wildcard $(PROJECT_DIR)/constraints/$(DESIGN_NAME)*.sdc $(PROJECT_DIR)/constraints/hpu_partition.sdc)
cts_SETTINGS       = $(LATE_SETTINGS) CTS_ROOT_BUFFER CTS_BUFFERS MACRO_KEEPOUT MEMORY_CLOCK_LEAD
cts_FILES          = $(LATE_FILES) $(FLOW_SCRIPTS)/$(cts_SCRIPT)
grt_SETTINGS       = $(LATE_SETTINGS) ROUTING_ADJUSTMENT $(grt_OWN_SETTINGS)
grt_FILES          = $(LATE_FILES) $(FLOW_SCRIPTS)/$(grt_SCRIPT) $(FLOW_SCRIPTS)/save_congestion.tcl $(grt_OWN_FILES)
route_init_SETTINGS = $(LATE_SETTINGS) RCX_RULES $(route_init_OWN_SETTINGS)
route_init_FILES   = $(if $(route_init_SCRIPT),$(LATE_FILES) $(FLOW_SCRIPTS)/$(route_init_SCRIPT) $(route_init_OWN_FILES))
route_SETTINGS     = $(LATE_SETTINGS) RCX_RULES $(route_OWN_SETTINGS)
route_FILES        = $(LATE_FILES) $(FLOW_SCRIPTS)/$(route_SCRIPT) $(route_OWN_FILES)
eco_SETTINGS       = $(LATE_SETTINGS) $(eco_OWN_SETTINGS)
eco_FILES          = $(if $(eco_SCRIPT),$(LATE_FILES) $(FLOW_SCRIPTS)/$(eco_SCRIPT) $(FLOW_SCRIPTS)/hold_wires.tcl \
                     $(eco_OWN_FILES))
final_SETTINGS     = $(LATE_SETTINGS) RCX_RULES FILL_CELLS GDS_FILES KLAYOUT_TECH_FILE GDS_ALLOW_EMPTY
# The partitions' layouts are merged into a top's GDS, so their content joins its final key
final_FILES        = $(LATE_FILES) $(FLOW_SCRIPTS)/$(final_SCRIPT) $(FLOW_SCRIPTS)/save_layout.tcl $(ADDITIONAL_GDS)
# Each input pin of a view carries the slew limit of the kit's own cells (their default_max_transition, in ps). It is
# defined ahead of the keys, which are expanded at once.
export VIEW_MAX_TRANSITION = 320
views_SETTINGS     = WC_NLDM_LIB_FILES TC_NLDM_LIB_FILES BC_NLDM_LIB_FILES ADDITIONAL_LIBS VIEW_MAX_TRANSITION \
                     $(if $(PARTITION_LIBS),PARTITION_LIBS)
views_FILES        = $(FLOW_SCRIPTS)/write_views.tcl $(PARTITION_LIBS) \
                     $(foreach corner,typical fast,$(subst _slow.lib,_$(corner).lib,$(PARTITION_LIBS)))
PREVIOUS_views     = final

KEY_synth := $(call stage_key,$(TOOL_VERSIONS) $(call setting_values,$(synth_SETTINGS)),$(synth_FILES))
stage_dir = $(BUILD_DIR)/$(1)-$(KEY_$(1))
SYNTH_NETLIST = $(call stage_dir,synth)/synth.v
export SYNTH_NETLIST
export SCAN_EXCLUDE = $(call stage_dir,synth)/scan_exclude.txt

# The layout stages chain from the content of synthesis's output, not from the RTL, so that an RTL edit that leaves
# the netlist as it was (a simulation check, a comment) redoes synthesis alone. The hash leaves out Yosys's
# attributes, which name source lines and which OpenROAD does not read. make builds this fragment, and with it the
# netlist, before it reads the keys below.
NETLIST_KEY_MK = $(call stage_dir,synth)/netlist_key.mk
$(NETLIST_KEY_MK): | $(SYNTH_NETLIST)
	{ sed -e 's/(\*[^*]*\*)//g' $(SYNTH_NETLIST); cat $(SCAN_EXCLUDE); } | sha1sum | cut -c1-16 \
	    | sed 's/^/KEY_netlist := /' > $@.tmp
	mv $@.tmp $@
include $(NETLIST_KEY_MK)

chain_key = $(if $(filter synth,$(PREVIOUS_$(1))),$(TOOL_VERSIONS) netlist $(KEY_netlist),$(KEY_$(PREVIOUS_$(1))))
$(foreach stage,floorplan macros pins taps pdn scan place cts grt $(if $(route_init_SCRIPT),route_init) route eco final views,\
  $(eval KEY_$(stage) := $(call stage_key,$(call chain_key,$(stage)) $(call setting_values,$($(stage)_SETTINGS)),$($(stage)_FILES))))

.PHONY: $(FLOW_STAGES)

# Synthesis through ORFS
# ORFS reads the level's config.mk itself, in a clean environment so that the lists exported here are not
# appended twice.
ORFS_WORK = $(call stage_dir,synth)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/$(DESIGN_NAME)/base
$(SYNTH_NETLIST):
	@echo "== $(LEVEL): synthesis, key $(KEY_synth)"
	mkdir -p $(@D)
	env -i HOME=$(HOME) PATH=$(PATH) PYTHON_EXE=$(PYTHON_EXE) FLOW_HOME=$(FLOW_HOME) \
	    $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(LEVEL)/config.mk \
	    WORK_HOME=$(ORFS_WORK) DONT_USE_CELLS='$(SYNTH_DONT_USE)' \
	    $(if $(filter command line,$(origin VERILOG_FILES)),VERILOG_FILES='$(VERILOG_FILES)') \
	    $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/scan_exclude.txt $(SCAN_EXCLUDE)
	cp $(ORFS_WORK)/reports/asap7/$(DESIGN_NAME)/base/synth_stat.txt $(@D)/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@.tmp
	mv $@.tmp $@

# Stable names for the sign-off configuration: build/LEVEL/synth.v and build/LEVEL/place.odb
synth: $(SYNTH_NETLIST)
	ln -sfn synth-$(KEY_synth) $(BUILD_DIR)/synth
	mkdir -p $(PROJECT_DIR)/build/$(LEVEL)
	ln -sfn ../flow/$(LEVEL)/synth-$(KEY_synth)/synth.v $(PROJECT_DIR)/build/$(LEVEL)/synth.v

# Slack reports in each mode, one session each because OpenSTA cannot drop constraints once read
define place_REPORT
for mode in func shift; do \
	    echo "== $(LEVEL): $$$$mode slack"; \
	    cd $$(@D) && REPORT_MODE=$$$$mode STAGE_INPUT=$$(@D)/place.tmp.odb STAGE_DIR=$$(@D) \
	    openroad -exit -no_init -no_splash -threads $(NUM_CORES) $(FLOW_SCRIPTS)/report_place.tcl \
	    > report_$$$$mode.log 2>&1 || { tail -30 report_$$$$mode.log; exit 1; }; \
	    cat reports/$$$${mode}_slack.txt; \
	done
endef

# OpenROAD stages
# Each reads the stage before and writes its database under a temporary name, so a failed run leaves no output.
stage_input = $(if $(filter synth,$(PREVIOUS_$(1))),$(SYNTH_NETLIST),$(call stage_dir,$(PREVIOUS_$(1)))/$(PREVIOUS_$(1)).odb)

define openroad_stage
$(call stage_dir,$(1))/$(1).odb: | $(call stage_input,$(1))
	@echo "== $(LEVEL): $(1), key $(KEY_$(1))"
	mkdir -p $$(@D)
	cd $$(@D) && STAGE_INPUT=$(call stage_input,$(1)) STAGE_OUTPUT=$$(@D)/$(1).tmp.odb \
	    STAGE_DIR=$$(@D) bash -o pipefail -c \
	    'openroad -exit -no_init -no_splash -threads $(or $($(1)_CORES),$(NUM_CORES)) $(FLOW_SCRIPTS)/$($(1)_SCRIPT) 2>&1 | tee $(1).log'
	$($(1)_REPORT)
	mv $$(@D)/$(1).tmp.odb $$@

$(1): synth $(call stage_dir,$(1))/$(1).odb
	ln -sfn $(1)-$(KEY_$(1)) $(BUILD_DIR)/$(1)
	$(if $(filter place,$(1)),mkdir -p $(PROJECT_DIR)/build/$(LEVEL) && ln -sfn ../flow/$(LEVEL)/place-$(KEY_place)/place.odb $(PROJECT_DIR)/build/$(LEVEL)/place.odb)
	$(if $(filter final,$(1)),mkdir -p $(PROJECT_DIR)/build/$(LEVEL) && for file in final.odb final.gds final.v final.def final.spef; do \
	    ln -sfn ../flow/$(LEVEL)/final-$(KEY_final)/$$$$file $(PROJECT_DIR)/build/$(LEVEL)/$$$$file; done)
endef

# Timing reports of the stages from the clock tree on, in each mode: setup at the slow corner, hold at the fast
define late_REPORT
for mode in func shift; do \
	    echo "== $(LEVEL): $$$$mode timing"; \
	    cd $$(@D) && REPORT_MODE=$$$$mode STAGE_INPUT=$$(@D)/$$(basename $$(@F)).tmp.odb STAGE_DIR=$$(@D) \
	    REPORT_PARASITICS=$$(PARASITICS_$$(basename $$(@F))) STAGE_SPEF=$$(@D)/$$(basename $$(@F)).spef \
	    openroad -exit -no_init -no_splash -threads $(ROUTE_CORES) $(FLOW_SCRIPTS)/report_stage.tcl \
	    > report_$$$$mode.log 2>&1 || { tail -30 report_$$$$mode.log; exit 1; }; \
	    cat reports/$$$${mode}_timing.txt; \
	done
endef
PARASITICS_cts   = placement
PARASITICS_grt   = global_routing
PARASITICS_route = extracted
PARASITICS_eco   = extracted
PARASITICS_final = extracted
cts_REPORT       = $(late_REPORT)
route_REPORT     = $(late_REPORT)
eco_REPORT       = $(late_REPORT)

# Keep the pictures small enough to commit, in 128 colours
define grt_REPORT
convert $$(@D)/reports/congestion.png -colors 128 $$(@D)/reports/congestion.png
	$(late_REPORT)
endef
cts_CORES        ?= $(ROUTE_CORES)
grt_CORES        ?= $(ROUTE_CORES)
route_CORES      ?= $(ROUTE_CORES)
eco_CORES        ?= $(ROUTE_CORES)
final_CORES      ?= $(ROUTE_CORES)

# Stream the GDS with the platform's layer map, the cells kept as instances
# KLayout finds the LEFs named in the .lyt relative to the DEF's folder, and a DEF streamed with paths that miss
# loses its vias with only a warning, so the .lyt is written for the stage folder.
define final_REPORT
$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH_FILE) \
	    --output $$(@D)/klayout.lyt --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --reference-dir $$(@D)
	cd $$(@D) && klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$$(@D)/final.def \
	    -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$$(@D)/final.gds \
	    -rd tech_file=$$(@D)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > stream.log 2>&1 \
	    || { tail -30 stream.log; exit 1; }
	! grep -E "WARNING|ERROR" $$(@D)/stream.log | grep -v "Matches GDS_ALLOW_EMPTY"
	convert $$(@D)/reports/layout.png -colors 128 $$(@D)/reports/layout.png
	$(late_REPORT)
endef
$(foreach stage,floorplan macros pins taps pdn scan place cts grt $(if $(route_init_SCRIPT),route_init) route \
  $(if $(eco_SCRIPT),eco) final,\
  $(eval $(call openroad_stage,$(stage))))

# A level that routes in one stage has no route_init stage
ifeq ($(route_init_SCRIPT),)
route_init: grt
	@echo "== $(LEVEL): no route_init stage"
endif

# A level without a repair on its routed database goes from the route to the final stage
ifeq ($(eco_SCRIPT),)
eco: route
	@echo "== $(LEVEL): no ECO stage"
endif

# Abstract views for the level above, from the routed database and its extracted wires
# Each corner's Liberty is written in a session of its own, because with several corners loaded every view gets
# the slow corner's clock-to-output. The LEF is moved in last and marks the set complete.
VIEW_CORNERS      = slow typical fast
# A level that holds partitions reads each partition's view of the same corner, so that its own Liberty keeps the
# arcs that pass through them.
slow_VIEW_LIBS    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_LIBS)
typical_VIEW_LIBS = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(subst _slow.lib,_typical.lib,$(PARTITION_LIBS))
fast_VIEW_LIBS    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(subst _slow.lib,_fast.lib,$(PARTITION_LIBS))
VIEWS_LEF         = $(call stage_dir,views)/$(DESIGN_NAME).lef

$(VIEWS_LEF): | $(call stage_dir,final)/final.odb
	@echo "== $(LEVEL): views, key $(KEY_views)"
	mkdir -p $(@D)
	@cd $(@D) && for corner in $(VIEW_CORNERS); do \
	    echo "== $(LEVEL): $$corner view"; \
	    case $$corner in \
	        slow) libs='$(slow_VIEW_LIBS)' ;; \
	        typical) libs='$(typical_VIEW_LIBS)' ;; \
	        fast) libs='$(fast_VIEW_LIBS)' ;; \
	    esac; \
	    VIEW_CORNER=$$corner VIEW_LIB_FILES="$$libs" STAGE_INPUT=$(call stage_dir,final)/final.odb \
	    VIEW_SPEF=$(call stage_dir,final)/final.spef STAGE_DIR=$(@D) \
	    openroad -exit -no_init -no_splash -threads $(ROUTE_CORES) $(FLOW_SCRIPTS)/write_views.tcl \
	        > views_$$corner.log 2>&1 || { tail -30 views_$$corner.log; exit 1; }; \
	    grep -E "^(Wrote|View)" views_$$corner.log; \
	done
	cp $(call stage_dir,final)/final.v $(@D)/$(DESIGN_NAME).v
	mv $(@D)/$(DESIGN_NAME).tmp.lef $@

# The hand-off set also holds the GDS and the sign-off constraints, which the views' key does not cover, so they
# are copied afresh whenever they differ
VIEW_SDC_FILES = $(addprefix $(PROJECT_DIR)/constraints/,$(DESIGN_NAME).sdc $(DESIGN_NAME)_func.sdc \
                     $(DESIGN_NAME)_shift.sdc $(if $(PARTITION_LIBS),,hpu_partition.sdc))
# The database and each corner's SPEF are linked, not copied. The kit's extraction rules hold one RC corner, so
# the three SPEF files are the same extraction. The run records are each stage's key, logs and reports.
UNUSED_STAGES      = $(if $(route_init_SCRIPT),,route_init) $(if $(eco_SCRIPT),,eco)
VIEW_RECORD_STAGES = $(filter-out $(UNUSED_STAGES),$(FLOW_STAGES))
views: final $(VIEWS_LEF)
	@for file in $(call stage_dir,final)/final.gds $(VIEW_SDC_FILES); do \
	    target=$(call stage_dir,views)/$$(basename $$file | sed 's/^final\./$(DESIGN_NAME)./'); \
	    cmp -s $$file $$target || cp $$file $$target; \
	done
	ln -f $(call stage_dir,final)/final.odb $(call stage_dir,views)/$(DESIGN_NAME).odb
	for corner in $(VIEW_CORNERS); do \
	    ln -f $(call stage_dir,final)/final.spef $(call stage_dir,views)/$(DESIGN_NAME)_$$corner.spef; \
	done
	rm -f $(call stage_dir,views)/$(DESIGN_NAME).spef
	rm -rf $(call stage_dir,views)/records
	mkdir -p $(call stage_dir,views)/records
	@$(foreach stage,$(VIEW_RECORD_STAGES),echo "$(stage) $(KEY_$(stage))" >> $(call stage_dir,views)/records/keys.txt;)
	@while read stage key; do \
	    [ $$stage = views ] && continue; \
	    source=$(BUILD_DIR)/$$stage-$$key; \
	    test -d $$source || { echo "views: $$source is missing"; exit 1; }; \
	    mkdir -p $(call stage_dir,views)/records/$$stage; \
	    find $$source/ -maxdepth 1 \( -name '*.log' -o -name '*.txt' \) -exec cp {} $(call stage_dir,views)/records/$$stage/ \; ; \
	    [ ! -d $$source/reports ] || cp -r $$source/reports/. $(call stage_dir,views)/records/$$stage/; \
	done < $(call stage_dir,views)/records/keys.txt
	ln -sfn views-$(KEY_views) $(BUILD_DIR)/views
	mkdir -p $(PROJECT_DIR)/build/$(LEVEL)
	ln -sfn ../flow/$(LEVEL)/views-$(KEY_views) $(PROJECT_DIR)/build/$(LEVEL)/views

# Print each stage's key, for example to name a run
.PHONY: keys
keys:
	@$(foreach stage,$(filter-out $(UNUSED_STAGES),$(FLOW_STAGES)),echo "$(stage) $(KEY_$(stage))";)

# Copy the level's layout picture (final stage) and congestion picture (global route) into runs/, with a small
# copy of the layout for the README; the stages that the keys name must be built
.PHONY: pictures
pictures:
	cp $(call stage_dir,final)/reports/layout.png $(PROJECT_DIR)/runs/$(LEVEL)_layout.png
	cp $(call stage_dir,grt)/reports/congestion.png $(PROJECT_DIR)/runs/$(LEVEL)_congestion.png
	convert $(call stage_dir,final)/reports/layout.png -resize 640x -colors 64 $(PROJECT_DIR)/runs/$(LEVEL)_layout_small.png

.PHONY: open
# Open a stage's database with the flow's settings, for example STAGE=place SCRIPT=my.tcl
STAGE ?= place
open:
	cd $(BUILD_DIR) && STAGE_INPUT=$(call stage_dir,$(STAGE))/$(STAGE).odb STAGE_DIR=$(call stage_dir,$(STAGE)) \
	    openroad -no_init -no_splash -threads $(NUM_CORES) $(if $(SCRIPT),-exit $(abspath $(SCRIPT)),$(FLOW_SCRIPTS)/load.tcl)

.PHONY: check-floorplan
check-floorplan: place
	CHECK_DB=$(BUILD_DIR)/place/place.odb openroad -exit -no_init -no_splash $(PROJECT_DIR)/scripts/check_floorplan.tcl

endif
