# Forestay-PIM build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
OPENROAD ?= openroad

# Every run uses four threads, so results repeat exactly
NUM_CORES := 4

# Core period
# The flow's one variable for the core clock. The SDC of both modes, the ABC
# period and the canceller timing page take it from here: 8.51 ns is 117.5 MHz,
# 8.138 ns is 122.88 MHz. The layout closes at 8.138 ns and is signed off at
# both (SIGNOFF_GRADES).
export CORE_PERIOD_NS ?= 8.138

# Spare cells
# Both levels carry groups of spare cells (Forestay-PIM plan, Spare cells).
# SPARES=0 builds release 1.2's layout without them, in a build folder of its
# own.
export SPARES ?= 1
ifeq ($(filter 0 1,$(SPARES)),)
$(error SPARES is 0 or 1)
endif

# Kit set-up
.PHONY: setup
setup:
	bash scripts/setup_kit.sh

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns for new content and never for a new date alone. SPARES=1 counts as
# an input of every stage.
STAMPS := build/pim_branch/stamps
define content_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); $(if $(filter 1,$(SPARES)),echo SPARES=1;) } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef
.PHONY: FORCE
FORCE:

# Partition flow
BRANCH_CONFIG := flow/pim_branch/config.mk
BRANCH_FILE_LIST ?= designs/pim_branch.files
BRANCH_WORK := build/pim_branch
BRANCH_RESULTS := $(BRANCH_WORK)/results/ihp-sg13g2/pim_branch/base
BRANCH_REPORTS := $(BRANCH_WORK)/reports/ihp-sg13g2/pim_branch/base
BRANCH_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(BRANCH_CONFIG) WORK_HOME=$(BRANCH_WORK) NUM_CORES=$(NUM_CORES) \
	BRANCH_FILE_LIST=$(BRANCH_FILE_LIST)
BRANCH_RTL = $(shell grep -v '^\s*\#' $(BRANCH_FILE_LIST))
BRANCH_SYNTH_INPUTS = $(BRANCH_FILE_LIST) $(BRANCH_RTL) $(BRANCH_CONFIG) \
	flow/common/synth.tcl flow/common/kit_libs.mk flow/pim_branch/pim_branch.sdc constraints/pim_branch.func.sdc
BRANCH_LAYOUT_INPUTS = $(BRANCH_RESULTS)/1_2_yosys.v $(BRANCH_SYNTH_INPUTS) \
	flow/pim_branch/layout.mk $(wildcard flow/common/*.tcl) \
	$(addprefix flow/pim_branch/,floorplan.tcl rows.tcl pdn.tcl \
	scan_stitch.tcl post_global_place.tcl global_place_checks.tcl supply_check.tcl spares.tcl)
BRANCH_CTS_INPUTS = flow/pim_branch/cts.mk flow/pim_branch/post_cts.tcl \
	flow/pim_branch/corner_report.tcl
BRANCH_ROUTE_INPUTS = flow/pim_branch/route.mk flow/pim_branch/global_route_report.tcl \
	flow/pim_branch/corner_report.tcl
BRANCH_FINAL_INPUTS = flow/pim_branch/final.mk flow/pim_branch/eco.tcl \
	flow/pim_branch/eco_extract.tcl flow/common/extract.tcl flow/pim_branch/corner_report.tcl
BRANCH_VIEWS_INPUTS = flow/common/views.sdc flow/common/views_timing.tcl flow/common/extract.tcl \
	flow/common/abstract.tcl flow/pim_branch/views_layout.tcl flow/pim_branch/picture.py scripts/scan_trace.tcl

$(STAMPS)/synth.inputs: FORCE | setup
	$(call content_stamp,$(BRANCH_SYNTH_INPUTS))

$(STAMPS)/synth.done: $(STAMPS)/synth.inputs
	$(BRANCH_FLOW) clean_synth
	$(BRANCH_FLOW) synth
	touch $@

$(STAMPS)/layout.inputs: $(STAMPS)/synth.done FORCE
	$(call content_stamp,$(BRANCH_LAYOUT_INPUTS))

# Later stages run through the flow's do- targets, which skip its date checks,
# so that only the stamps decide what is redone.
$(STAMPS)/gpl.done: $(STAMPS)/layout.inputs
	$(BRANCH_FLOW) clean_floorplan clean_place
	$(BRANCH_FLOW) do-floorplan do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(STAMPS)/place.done: $(STAMPS)/gpl.done
	$(BRANCH_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# Clock tree, with timing repair on the built tree
$(STAMPS)/cts.inputs: FORCE
	$(call content_stamp,$(BRANCH_CTS_INPUTS))

$(STAMPS)/cts.done: $(STAMPS)/place.done $(STAMPS)/cts.inputs
	$(BRANCH_FLOW) clean_cts
	$(BRANCH_FLOW) do-cts
	touch $@

# Global routing
# The stage stops on overflow, and its report gives the timing at both corners,
# which must be nearly met before detailed routing starts.
$(STAMPS)/route.inputs: FORCE
	$(call content_stamp,$(BRANCH_ROUTE_INPUTS))

$(STAMPS)/grt.done: $(STAMPS)/cts.done $(STAMPS)/route.inputs
	$(BRANCH_FLOW) clean_route
	$(BRANCH_FLOW) do-5_1_grt
	touch $@

# Detailed routing and fill
# Detailed routing and the repair after it are the longest steps, and the only
# ones given eight threads.
ROUTE_CORES := 8
$(STAMPS)/route.done: $(STAMPS)/grt.done
	cat $(BRANCH_REPORTS)/5_1_grt_gate.txt
	grep -q '^route gate: PASS' $(BRANCH_REPORTS)/5_1_grt_gate.txt
	$(BRANCH_FLOW) NUM_CORES=$(ROUTE_CORES) do-5_2_route
	$(BRANCH_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Repair on extracted parasitics, then the final database, netlist and GDS
# The repair runs in the flow's fill step (final.mk), on parasitics that a
# session of their own extracts first.
$(STAMPS)/final.inputs: FORCE
	$(call content_stamp,$(BRANCH_FINAL_INPUTS))

$(STAMPS)/final.done: $(STAMPS)/route.done $(STAMPS)/final.inputs
	$(BRANCH_FLOW) clean_finish
	$(BRANCH_FLOW) run RUN_SCRIPT=flow/pim_branch/eco_extract.tcl RUN_LOG_NAME_STEM=6_0_eco_extract
	$(BRANCH_FLOW) NUM_CORES=$(ROUTE_CORES) do-6_1_fill
	$(BRANCH_FLOW) do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed
	$(BRANCH_FLOW) do-gds
	touch $@

# Views for the top
# Each Liberty view is written in an openroad session of its own with only its
# corner loaded, since with several corners every view takes the slow corner's
# clock-to-output. The LEF, netlist and scan chain order follow in one more
# session, and the picture is drawn from the GDS.
BRANCH_VIEWS := $(BRANCH_WORK)/views
define branch_views
	@mkdir -p $(BRANCH_VIEWS)
	for corner in slow typ fast; do \
		$(BRANCH_FLOW) run RUN_SCRIPT=flow/common/views_timing.tcl RUN_LOG_NAME_STEM=views_$$corner \
			VIEWS_STAGE=$(1) VIEWS_CORNER=$$corner VIEWS_DIR=$(BRANCH_VIEWS); \
	done
	$(BRANCH_FLOW) run RUN_SCRIPT=flow/pim_branch/views_layout.tcl RUN_LOG_NAME_STEM=views_layout \
		VIEWS_STAGE=$(1) VIEWS_DIR=$(BRANCH_VIEWS)
endef

$(STAMPS)/views.inputs: FORCE
	$(call content_stamp,$(BRANCH_VIEWS_INPUTS))

$(STAMPS)/views.done: $(STAMPS)/final.done $(STAMPS)/views.inputs
	$(call branch_views,6_final)
	klayout -zz -r flow/pim_branch/picture.py -rd gds=$(BRANCH_RESULTS)/6_final.gds \
		-rd layers=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp -rd png=$(BRANCH_VIEWS)/pim_branch.png
	touch $@

# Views of an earlier stage, which the top can use until the partition is routed
EARLY_VIEWS_STAGE ?= 4_cts
.PHONY: branch-views-early
branch-views-early:
	$(call branch_views,$(EARLY_VIEWS_STAGE))

.PHONY: branch-synth branch-gpl branch-place branch-cts branch-grt branch-route branch-final branch-views
branch-synth: $(STAMPS)/synth.done
branch-gpl: $(STAMPS)/gpl.done
branch-place: $(STAMPS)/place.done
branch-cts: $(STAMPS)/cts.done
branch-grt: $(STAMPS)/grt.done
branch-route: $(STAMPS)/route.done
branch-final: $(STAMPS)/final.done
branch-views: $(STAMPS)/views.done

# Macro check on every netlist that the flow wrote
.PHONY: check-macros test-check-macros
check-macros: | setup
	tclsh scripts/check_macros.tcl

# Show that the macro check refuses a netlist that binds the withdrawn shape
test-check-macros: | setup
	@mkdir -p $(BRANCH_WORK)/tests
	@if tclsh scripts/check_macros.tcl tests/cases/withdrawn_shape.v > $(BRANCH_WORK)/tests/check_macros.log; then \
		cat $(BRANCH_WORK)/tests/check_macros.log; echo "test-check-macros: FAIL, the check passed a withdrawn shape"; exit 1; fi
	@cat $(BRANCH_WORK)/tests/check_macros.log
	@grep -q "binds RM_IHPSG13_1P_512x64_c2_bm_bist" $(BRANCH_WORK)/tests/check_macros.log
	@echo "test-check-macros: PASS, the check refused the withdrawn shape"

# Floorplan and scan check on the placed partition
FLOORPLAN_ODB ?= $(BRANCH_RESULTS)/3_3_place_gp.odb
BRANCH_VARS := $(BRANCH_WORK)/objects/ihp-sg13g2/pim_branch/base/vars.tcl
.PHONY: check-floorplan
check-floorplan: $(STAMPS)/gpl.done
	$(BRANCH_FLOW) vars > /dev/null
	BRANCH_VARS=$(BRANCH_VARS) CHECK_ODB=$(FLOORPLAN_ODB) \
		$(OPENROAD) -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl

# Show that the floorplan check refuses a broken scan chain
.PHONY: test-check-floorplan
test-check-floorplan: $(STAMPS)/gpl.done
	@mkdir -p $(BRANCH_WORK)/tests
	$(BRANCH_FLOW) vars > /dev/null
	CHECK_SOURCE=$(FLOORPLAN_ODB) CHECK_ODB=$(BRANCH_WORK)/tests/broken_chain.odb \
		$(OPENROAD) -exit -no_init -threads $(NUM_CORES) tests/cases/break_scan_chain.tcl
	@if BRANCH_VARS=$(BRANCH_VARS) CHECK_ODB=$(BRANCH_WORK)/tests/broken_chain.odb \
		$(OPENROAD) -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl \
		> $(BRANCH_WORK)/tests/check_floorplan_chain.log; then \
		cat $(BRANCH_WORK)/tests/check_floorplan_chain.log; \
		echo "test-check-floorplan: FAIL, the check passed a broken chain"; exit 1; fi
	@cat $(BRANCH_WORK)/tests/check_floorplan_chain.log
	@grep -q "chain 1 ends at" $(BRANCH_WORK)/tests/check_floorplan_chain.log
	@grep -q "scan flops are on no chain" $(BRANCH_WORK)/tests/check_floorplan_chain.log
	@echo "test-check-floorplan: PASS, the check refused the broken chain"

# CI's share of the flow
# The partition through global placement, whose own checks stop the run on an
# unconstrained endpoint, an unmatched constraint, an illegal macro or an
# unconnected supply, then the floorplan, scan and macro checks.
.PHONY: ci-flow
ci-flow: branch-gpl check-floorplan test-check-floorplan check-macros test-check-macros

.PHONY: help
help:
	@echo "targets: setup branch-synth branch-gpl branch-place branch-cts branch-grt branch-route branch-final branch-views branch-views-early"
	@echo "         check-macros test-check-macros check-floorplan test-check-floorplan ci-flow"
	@echo "         handoff canceller-timing test-handoff"
	@echo "         grade-designs bench-122m88 bench-builds partition-runs test-bench-pattern"

# Top level
include flow/forestay_pim/top.mk

# Test command
# Runs the kit set-up, the model's self-test, the function checks of both
# levels, the partition's flow through global placement with its own checks,
# and the early sign-off of both levels.
.PHONY: test
test:
	bash scripts/run_tests.sh

# Own sign-off checks
include flow/signoff.mk

# Benches at both core clock grades
include flow/bench.mk

# Hand-off views
include flow/handoff.mk

# Faster grade
include flow/grade.mk

# Whole sign-off
# Rebuilds both levels to GDS, runs the sign-off command on each level for each
# grade in SIGNOFF_GRADES (the partition first, since the top's levels check
# reads the partition's run of the same grade), then the project's own checks.
# Every step runs even when an earlier one fails, and the target fails if any
# did. It takes hours, so CI does not run it.
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv.
# A grade is SUFFIX:PERIOD:DESIGNS: the run is named LEVEL-SUFFIX (the plain
# name for the suffix plain), times the layout at PERIOD ns and reads the
# design descriptions in DESIGNS; its whole report goes to build/signoff/RUN_full.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
SIGNOFF_GRADES ?= plain:8.51:designs 122m88:8.138:designs/122m88
run_suffix = $(if $(filter-out plain,$(word 1,$(1))),-$(word 1,$(1)))
signoff_vars = -D grade=$(call run_suffix,$(1)) -D period=$(word 2,$(1)) -D designs=$(word 3,$(1))
signoff_out = build/signoff/$(2)$(call run_suffix,$(1))_full
.PHONY: signoff signoff-runs
signoff: branch-final branch-views top-final
	@status=0; \
	$(MAKE) --no-print-directory signoff-runs || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	exit $$status

signoff-runs:
	@status=0; \
	$(foreach grade,$(SIGNOFF_GRADES),$(foreach level,pim_branch forestay_pim, \
	signoff run signoff/$(level).toml $(call signoff_vars,$(subst :, ,$(grade))) \
		--out $(call signoff_out,$(subst :, ,$(grade)),$(level)) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; )) \
	exit $$status

# Pin order for the canceller
# Read from the routed top that make top-final leaves, and rebuilds nothing,
# so run it again after every change to the top's layout.
PIN_ORDER_ODB ?= $(TOP_RESULTS)/6_final.odb
PIN_ORDER_WORK := build/pin_order
.PHONY: pin-order test-check-pin-order
pin-order:
	PIN_ORDER_ODB=$(PIN_ORDER_ODB) PIN_ORDER_OUT=doc/canceller_pins.rst \
		$(OPENROAD) -exit -no_init -no_splash -threads 2 scripts/handoff/pin_order.tcl

# Show that the pin order refuses a port off the east edge and a port without a pin
test-check-pin-order:
	@mkdir -p $(PIN_ORDER_WORK)
	PIN_ORDER_SOURCE=$(PIN_ORDER_ODB) PIN_ORDER_BAD=$(PIN_ORDER_WORK)/moved_pins.odb \
		$(OPENROAD) -exit -no_init -no_splash -threads 2 tests/cases/pin_order_moved_pins.tcl
	@if PIN_ORDER_ODB=$(PIN_ORDER_WORK)/moved_pins.odb PIN_ORDER_OUT=$(PIN_ORDER_WORK)/canceller_pins.rst \
		$(OPENROAD) -exit -no_init -no_splash -threads 2 scripts/handoff/pin_order.tcl \
		> $(PIN_ORDER_WORK)/moved_pins.log 2>&1; then \
		cat $(PIN_ORDER_WORK)/moved_pins.log; echo "test-check-pin-order: FAIL, the pin order passed moved pins"; exit 1; fi
	@cat $(PIN_ORDER_WORK)/moved_pins.log
	@grep -q "^pin-order: res_ready is not on the east edge" $(PIN_ORDER_WORK)/moved_pins.log || { \
		echo "test-check-pin-order: FAIL, the pin order failed for another reason"; exit 1; }
	@grep -qF "pin-order: pt2_q[7] has 0 pins, expected one" $(PIN_ORDER_WORK)/moved_pins.log || { \
		echo "test-check-pin-order: FAIL, the pin order missed the port without a pin"; exit 1; }
	@echo "test-check-pin-order: PASS, the pin order refused the moved pins"

# Pictures for the records
# Small layout pictures of the routed levels, committed under runs/. The
# pictures of the spare groups read the hand-off's spare lists, so they follow
# make handoff.
LAYER_PROPS := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp
.PHONY: pictures
pictures: | setup
	klayout -zz -r flow/pim_branch/picture.py -rd gds=$(BRANCH_RESULTS)/6_final.gds \
		-rd layers=$(LAYER_PROPS) -rd png=runs/pim_branch_routed.png -rd width=600 -rd height=475
	klayout -zz -r flow/forestay_pim/picture.py -rd gds=$(TOP_RESULTS)/6_final.gds \
		-rd layers=$(LAYER_PROPS) -rd png=runs/forestay_pim_routed.png
ifeq ($(SPARES),1)
	klayout -zz -r scripts/spares/picture.py -rd gds=$(BRANCH_RESULTS)/6_final.gds -rd layers=$(LAYER_PROPS) \
		-rd spares=build/handoff/pim_branch/pim_branch_spares.txt -rd png=runs/pim_branch_spares.png -rd width=600 -rd height=475
	klayout -zz -r scripts/spares/picture.py -rd gds=$(TOP_RESULTS)/6_final.gds -rd layers=$(LAYER_PROPS) \
		-rd spares=build/handoff/forestay_pim/forestay_pim_spares.txt -rd png=runs/forestay_pim_spares.png -rd width=480 -rd height=1500
endif
