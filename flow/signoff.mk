# Own sign-off checks

# Read this after the repository Makefile. Each check reads the finished
# builds and the sign-off runs, and rebuilds nothing.
OWN_WORK := build/signoff_own
OPENROAD ?= openroad
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

# Scan shift at both levels, each level run even when the other fails
OWN_SCAN_SHIFT = status=0; \
	for level in pim_branch forestay_pim; do \
		tclsh scripts/signoff/scan_shift.tcl $$level || status=1; \
	done; \
	[ $$status -eq 0 ]
OWN_XPROP = tclsh scripts/signoff/xprop.tcl
OWN_FLAT_STA = tclsh scripts/signoff/flat_sta.tcl
OWN_TARGETS = $(OPENROAD) -exit -no_init -no_splash -threads 1 scripts/signoff/targets.tcl

# Antenna ratios with the stricter deck at both levels, each level run even
# when the other fails
OWN_ANTENNA = status=0; \
	for level in pim_branch forestay_pim; do \
		tclsh scripts/signoff/antenna.tcl $$level || status=1; \
	done; \
	[ $$status -eq 0 ]

# Spare groups at both levels, each level run even when the other fails
# SPARES_ODB_PIM_BRANCH and SPARES_ODB_FORESTAY_PIM name other databases than
# the routed ones.
SPARES_CHECK = $(OPENROAD) -exit -no_init -no_splash -threads 1 scripts/signoff/spares.tcl
OWN_SPARES = status=0; \
	for level in pim_branch forestay_pim; do \
		SPARES_LEVEL=$$level $(SPARES_CHECK) || status=1; \
	done; \
	[ $$status -eq 0 ]

.PHONY: check-scan-shift check-scan-shift-pim_branch check-scan-shift-forestay_pim
check-scan-shift:
	@$(OWN_SCAN_SHIFT)

check-scan-shift-pim_branch check-scan-shift-forestay_pim: check-scan-shift-%:
	tclsh scripts/signoff/scan_shift.tcl $*

.PHONY: check-xprop check-flat-sta check-targets
check-xprop:
	$(OWN_XPROP)

check-flat-sta:
	$(OWN_FLAT_STA)

check-targets:
	$(OWN_TARGETS)

.PHONY: check-antenna check-antenna-pim_branch check-antenna-forestay_pim
check-antenna:
	@$(OWN_ANTENNA)

check-antenna-pim_branch check-antenna-forestay_pim: check-antenna-%:
	tclsh scripts/signoff/antenna.tcl $*

.PHONY: check-spares check-spares-pim_branch check-spares-forestay_pim
check-spares:
	@$(OWN_SPARES)

check-spares-pim_branch check-spares-forestay_pim: check-spares-%:
	SPARES_LEVEL=$* $(SPARES_CHECK)

# All own checks
# Every check runs even when an earlier one fails, and the last line sums up.
# Flat timing runs at each grade's period from that grade's sign-off runs, and
# the other checks read the runs of the first grade in SIGNOFF_GRADES.
define own_run
	@echo "signoff-own: $(1)"
	@set -o pipefail; \
	if ( $(2) ) 2>&1 | tee $(OWN_WORK)/$(1).log; then \
		echo "$(1) PASS" >> $(OWN_WORK)/summary.txt; \
	else \
		echo "$(1) FAIL" >> $(OWN_WORK)/summary.txt; \
	fi
endef

own_runs = SIGNOFF_RUN_PIM_BRANCH=$(call signoff_out,$(1),pim_branch) \
	SIGNOFF_RUN_FORESTAY_PIM=$(call signoff_out,$(1),forestay_pim)
define own_flat_sta
	$(call own_run,flat-sta$(call run_suffix,$(1)),CORE_PERIOD_NS=$(word 2,$(1)) \
		FLAT_WORK=$(OWN_WORK)/flat_sta$(call run_suffix,$(1)) $(call own_runs,$(1)) $(OWN_FLAT_STA))

endef

.PHONY: signoff-own
signoff-own: export SIGNOFF_RUN_PIM_BRANCH = $(call signoff_out,$(subst :, ,$(firstword $(SIGNOFF_GRADES))),pim_branch)
signoff-own: export SIGNOFF_RUN_FORESTAY_PIM = $(call signoff_out,$(subst :, ,$(firstword $(SIGNOFF_GRADES))),forestay_pim)
signoff-own:
	@mkdir -p $(OWN_WORK)
	@rm -f $(OWN_WORK)/summary.txt
	$(call own_run,scan-shift,$(OWN_SCAN_SHIFT))
	$(call own_run,xprop,$(OWN_XPROP))
	$(foreach grade,$(SIGNOFF_GRADES),$(call own_flat_sta,$(subst :, ,$(grade))))
	$(call own_run,targets,$(OWN_TARGETS))
	$(call own_run,antenna-pim_branch,tclsh scripts/signoff/antenna.tcl pim_branch)
	$(call own_run,antenna-forestay_pim,tclsh scripts/signoff/antenna.tcl forestay_pim)
ifeq ($(SPARES),1)
	$(call own_run,spares-pim_branch,SPARES_LEVEL=pim_branch $(SPARES_CHECK))
	$(call own_run,spares-forestay_pim,SPARES_LEVEL=forestay_pim $(SPARES_CHECK))
endif
	@echo "signoff-own: $$(paste -sd, $(OWN_WORK)/summary.txt | sed 's/,/, /g')"
	@! grep -q FAIL $(OWN_WORK)/summary.txt

# Failures on bad inputs
# Each test feeds its check a bad input and passes only when the check fails
# with the expected message.
OWN_TESTS := $(OWN_WORK)/tests

# A chain order one flop short on chain 2
.PHONY: test-check-scan-shift
test-check-scan-shift:
	@mkdir -p $(OWN_TESTS)
	awk '$$1 == 2 {last = NR} {line[NR] = $$0} END {for (n = 1; n <= NR; n++) if (n != last) print line[n]}' \
		build/pim_branch/views/scan_chains.txt > $(OWN_TESTS)/scan_chains_short.txt
	@! cmp -s build/pim_branch/views/scan_chains.txt $(OWN_TESTS)/scan_chains_short.txt
	@if SCAN_CHAINS=$(OWN_TESTS)/scan_chains_short.txt SCAN_WORK=$(OWN_TESTS)/scan_shift \
		tclsh scripts/signoff/scan_shift.tcl pim_branch > $(OWN_TESTS)/scan_shift.log 2>&1; then \
		cat $(OWN_TESTS)/scan_shift.log; echo "test-check-scan-shift: FAIL, the check passed a wrong chain length"; exit 1; fi
	@cat $(OWN_TESTS)/scan_shift.log
	@grep -q "^scan: chain 2: FAIL" $(OWN_TESTS)/scan_shift.log || { \
		echo "test-check-scan-shift: FAIL, the check failed for another reason"; exit 1; }
	@echo "test-check-scan-shift: PASS, the check refused the short chain order"

# A result link whose entry count has no reset
.PHONY: test-check-xprop
test-check-xprop:
	@mkdir -p $(OWN_TESTS)
	sed "0,/count <= 3'd0;/{//d}" rtl/top/pim_result_link.sv > $(OWN_TESTS)/pim_result_link.sv
	@! cmp -s rtl/top/pim_result_link.sv $(OWN_TESTS)/pim_result_link.sv
	@if XPROP_REPLACE=$(OWN_TESTS)/pim_result_link.sv XPROP_WORK=$(OWN_TESTS)/xprop \
		tclsh scripts/signoff/xprop.tcl > $(OWN_TESTS)/xprop.log 2>&1; then \
		cat $(OWN_TESTS)/xprop.log; echo "test-check-xprop: FAIL, the check passed a link count without reset"; exit 1; fi
	@cat $(OWN_TESTS)/xprop.log
	@grep -q "^xprop: res_valid unknown" $(OWN_TESTS)/xprop.log || { \
		echo "test-check-xprop: FAIL, the check failed for another reason"; exit 1; }
	@echo "test-check-xprop: PASS, the check refused the link count without reset"

# Functional constraints with a setup uncertainty that no path meets
.PHONY: test-check-flat-sta
test-check-flat-sta:
	@mkdir -p $(OWN_TESTS)
	@if FLAT_MODES="func tests/cases/flat_sta_uncertainty.sdc" FLAT_WORK=$(OWN_TESTS)/flat_sta \
		tclsh scripts/signoff/flat_sta.tcl > $(OWN_TESTS)/flat_sta.log 2>&1; then \
		cat $(OWN_TESTS)/flat_sta.log; echo "test-check-flat-sta: FAIL, the check passed negative slack"; exit 1; fi
	@cat $(OWN_TESTS)/flat_sta.log
	@grep -q "slack figures are negative" $(OWN_TESTS)/flat_sta.log || { \
		echo "test-check-flat-sta: FAIL, the check failed for another reason"; exit 1; }
	@echo "test-check-flat-sta: PASS, the check refused negative slack"

# A partition floorplan outside 53% +- 1
.PHONY: test-check-targets
test-check-targets:
	@mkdir -p $(OWN_TESTS)
	$(OPENROAD) -exit -no_init -no_splash -threads 1 tests/cases/shrink_core.tcl
	@if TARGETS_FLOORPLAN=$(OWN_TESTS)/shrunk_floorplan.odb \
		$(OPENROAD) -exit -no_init -no_splash -threads 1 scripts/signoff/targets.tcl > $(OWN_TESTS)/targets.log 2>&1; then \
		cat $(OWN_TESTS)/targets.log; echo "test-check-targets: FAIL, the check passed a wrong utilization"; exit 1; fi
	@cat $(OWN_TESTS)/targets.log
	@grep -q "^targets: utilization: FAIL" $(OWN_TESTS)/targets.log || { \
		echo "test-check-targets: FAIL, the check failed for another reason"; exit 1; }
	@echo "test-check-targets: PASS, the check refused the utilization"

# A narrow TopMetal2 strap 4 um beside a wide one, on the top's floorplan
.PHONY: test-check-tm2
test-check-tm2:
	@mkdir -p $(OWN_TESTS)
	@if $(OPENROAD) -exit -no_init -no_splash -threads 1 tests/cases/tm2_close_strap.tcl > $(OWN_TESTS)/tm2.log 2>&1; then \
		cat $(OWN_TESTS)/tm2.log; echo "test-check-tm2: FAIL, the check passed a strap too close"; exit 1; fi
	@cat $(OWN_TESTS)/tm2.log
	@grep -q "tm2: 1 pairs of TopMetal2 lines closer than 5 um beside a wide one" $(OWN_TESTS)/tm2.log || { \
		echo "test-check-tm2: FAIL, the check failed for another reason"; exit 1; }
	@echo "test-check-tm2: PASS, the check refused the strap"

# Three gates on metal plates: one at a ratio of 210, one at 400 with no
# diffusion, and one at 400 on Metal1 with a drain that only Metal2 joins
ANTENNA_PLATE := $(OWN_TESTS)/antenna/antenna_plate.gds
$(ANTENNA_PLATE): tests/cases/antenna_plate.py
	@mkdir -p $(@D)
	klayout -b -r $< -rd gds=$@

.PHONY: test-check-antenna
test-check-antenna: $(ANTENNA_PLATE)
	@if ANTENNA_GDS=$(ANTENNA_PLATE) ANTENNA_WORK=$(OWN_TESTS)/antenna \
		tclsh scripts/signoff/antenna.tcl antenna_plate > $(OWN_TESTS)/antenna.log 2>&1; then \
		cat $(OWN_TESTS)/antenna.log; echo "test-check-antenna: FAIL, the check passed a ratio of 400"; exit 1; fi
	@cat $(OWN_TESTS)/antenna.log
	@grep -q "^antenna: FAIL, antenna_plate: 2 of 3 locations over the limit, 1 between 200 and 220" $(OWN_TESTS)/antenna.log || { \
		echo "test-check-antenna: FAIL, the check failed for another reason"; exit 1; }
	@grep -q "^antenna: antenna_plate: over the limit: Ant.b_Metal1 400.0, Ant.b_Metal2 400.0, .* at (60.250, 0.250)" $(OWN_TESTS)/antenna.log || { \
		echo "test-check-antenna: FAIL, the check missed the plate whose drain only Metal2 joins"; exit 1; }
	@grep -q "^antenna: antenna_plate: ratio between 200 and 220, stands: Ant.b_Metal1 210.0" $(OWN_TESTS)/antenna.log || { \
		echo "test-check-antenna: FAIL, the check did not list the ratio of 210 as standing"; exit 1; }
	@echo "test-check-antenna: PASS, the check refused both ratios of 400 and let 210 stand"

# A kit deck whose diode test no longer matches the strict deck's edit
.PHONY: test-check-antenna-deck
test-check-antenna-deck: $(ANTENNA_PLATE)
	sed 's/area(d) > 0.16 ? 1 : 0/area(d) >= 0.16 ? 1 : 0/' \
		$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc > $(OWN_TESTS)/antenna_changed.drc
	@! cmp -s $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc $(OWN_TESTS)/antenna_changed.drc
	@if ANTENNA_STOCK_DECK=$(OWN_TESTS)/antenna_changed.drc ANTENNA_GDS=$(ANTENNA_PLATE) ANTENNA_WORK=$(OWN_TESTS)/antenna_deck \
		tclsh scripts/signoff/antenna.tcl antenna_plate > $(OWN_TESTS)/antenna_deck.log 2>&1; then \
		cat $(OWN_TESTS)/antenna_deck.log; echo "test-check-antenna-deck: FAIL, the check ran a deck it could not edit"; exit 1; fi
	@cat $(OWN_TESTS)/antenna_deck.log
	@grep -q "^antenna: FAIL, the edit 's/area(d) > 0.16 ? 1 : 0/0/' changes nothing" $(OWN_TESTS)/antenna_deck.log || { \
		echo "test-check-antenna-deck: FAIL, the check failed for another reason"; exit 1; }
	@echo "test-check-antenna-deck: PASS, the check refused the changed deck"

# Spare groups with one fault each
# Each fault is made by tests/cases/spare_faults.tcl on the routed database of
# its level, or on the one that SPARES_ODB_PIM_BRANCH or SPARES_ODB_FORESTAY_PIM
# names. The check's lines of each group's cells are left out of the shown
# log.
SPARES_ODB_PIM_BRANCH ?= $(BRANCH_RESULTS)/6_final.odb
SPARES_ODB_FORESTAY_PIM ?= $(TOP_RESULTS)/6_final.odb
SPARE_FAULTS := removed input output chain clock-tie clock-hclk channel-flop reach resized flop-dont-touch \
	gate-dont-touch
SPARE_TESTS := $(addprefix test-check-spares-,$(SPARE_FAULTS))
SPARES_TEST_WORK := $(OWN_TESTS)/spares
SPARES_TEST_LEVEL = pim_branch
SPARES_TEST_ODB = $(SPARES_ODB_$(if $(filter pim_branch,$(SPARES_TEST_LEVEL)),PIM_BRANCH,FORESTAY_PIM))

test-check-spares-removed: SPARES_TEST_WHAT = a missing NOR gate
test-check-spares-removed: SPARES_TEST_EXPECT = ^spares: pim_branch: FAIL, g4 lacks spare_g4_1_nor2_1$$
test-check-spares-input: SPARES_TEST_WHAT = a NAND input on a functional net
test-check-spares-input: SPARES_TEST_EXPECT = ^spares: pim_branch: FAIL, spare_g7_0_nand2_1 B is on [^ ]*, not on a spare_g7_low_\* net$$
test-check-spares-output: SPARES_TEST_WHAT = a loaded inverter output
test-check-spares-output: SPARES_TEST_EXPECT = ^spares: pim_branch: FAIL, spare_g2_0_inv_2 Y drives 1 load, among them [^ ]*/A$$
test-check-spares-chain: SPARES_TEST_WHAT = a spare flop on a scan chain
test-check-spares-chain: SPARES_TEST_EXPECT = ^spares: pim_branch: FAIL, spare_g0_0_sdfrbp_1 is on scan chain 1$$
test-check-spares-clock-tie: SPARES_TEST_WHAT = a spare flop clocked from its tie
test-check-spares-clock-tie: SPARES_TEST_EXPECT = ^spares: pim_branch: FAIL, spare_g5_1_sdfrbp_1 CLK is on no clock tree: spare_g5_low_0 is driven by spare_g5_0_tielo (sg13g2_tielo)$$
test-check-spares-clock-hclk: SPARES_TEST_LEVEL = forestay_pim
test-check-spares-clock-hclk: SPARES_TEST_WHAT = a clk group's flop on the hclk tree
test-check-spares-clock-hclk: SPARES_TEST_EXPECT = ^spares: forestay_pim: FAIL, spare_g0_0_sdfrbp_1 CLK is on the hclk tree, expected clk$$
test-check-spares-channel-flop: SPARES_TEST_LEVEL = forestay_pim
test-check-spares-channel-flop: SPARES_TEST_WHAT = a flop in a channel group
test-check-spares-channel-flop: SPARES_TEST_EXPECT = ^spares: forestay_pim: FAIL, g12 holds cells outside the plan: spare_g12_0_sdfrbp_1$$
test-check-spares-reach: SPARES_TEST_WHAT = the band's west end out of reach
test-check-spares-reach: SPARES_TEST_EXPECT = ^spares: pim_branch: FAIL, band: [0-9]* logic cells lie over 250 um from every group
test-check-spares-resized: SPARES_TEST_WHAT = a resized spare flop
test-check-spares-resized: SPARES_TEST_EXPECT = ^spares: pim_branch: FAIL, spare_g5_1_sdfrbp_1 is sg13g2_sdfrbp_2, not sg13g2_sdfrbp_1$$
test-check-spares-flop-dont-touch: SPARES_TEST_WHAT = a dont_touch spare flop
test-check-spares-flop-dont-touch: SPARES_TEST_EXPECT = ^spares: pim_branch: FAIL, spare flop spare_g6_0_sdfrbp_1 is dont_touch$$
test-check-spares-gate-dont-touch: SPARES_TEST_WHAT = a spare gate without dont_touch
test-check-spares-gate-dont-touch: SPARES_TEST_EXPECT = ^spares: pim_branch: FAIL, spare_g6_0_xor2_1 is not dont_touch$$

.PHONY: test-check-spares $(SPARE_TESTS)
test-check-spares: $(SPARE_TESTS)

$(SPARE_TESTS): test-check-spares-%:
	@mkdir -p $(SPARES_TEST_WORK)
	SPARES_FAULT=$* SPARES_SOURCE=$(SPARES_TEST_ODB) SPARES_BAD=$(SPARES_TEST_WORK)/$*.odb \
		$(OPENROAD) -exit -no_init -no_splash -threads 1 tests/cases/spare_faults.tcl
	@if SPARES_LEVEL=$(SPARES_TEST_LEVEL) SPARES_ODB_PIM_BRANCH=$(SPARES_TEST_WORK)/$*.odb \
		SPARES_ODB_FORESTAY_PIM=$(SPARES_TEST_WORK)/$*.odb $(SPARES_CHECK) > $(SPARES_TEST_WORK)/$*.log 2>&1; then \
		grep -v "^spares: [a-z_]*: g[0-9]*: " $(SPARES_TEST_WORK)/$*.log; \
		echo "test-check-spares-$*: FAIL, the check passed $(SPARES_TEST_WHAT)"; exit 1; fi
	@grep -v "^spares: [a-z_]*: g[0-9]*: " $(SPARES_TEST_WORK)/$*.log
	@grep -q "$(SPARES_TEST_EXPECT)" $(SPARES_TEST_WORK)/$*.log || { \
		echo "test-check-spares-$*: FAIL, the check failed for another reason"; exit 1; }
	@echo "test-check-spares-$*: PASS, the check refused $(SPARES_TEST_WHAT)"

# Spare exclusion of the scan scripts
# Each database goes through the partition's own views script, in a flow work
# folder of its own. As built it must pass. A spare flop named like a
# functional one must stop the chain count, and a chain flop named like a spare
# must stop the census.
SCAN_EXCLUSION_ODB ?= $(SPARES_ODB_PIM_BRANCH)
SCAN_EXCLUSION_WORK := $(OWN_TESTS)/scan_exclusion
SCAN_EXCLUSION_RESULTS := $(SCAN_EXCLUSION_WORK)/results/ihp-sg13g2/pim_branch/base
SCAN_EXCLUSION_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(BRANCH_CONFIG) WORK_HOME=$(SCAN_EXCLUSION_WORK) NUM_CORES=2 \
	BRANCH_FILE_LIST=$(BRANCH_FILE_LIST)
SCAN_EXCLUSION_FAULTS := spare-as-functional functional-as-spare
SCAN_EXCLUSION_TESTS := $(addprefix test-scan-exclusion-,control $(SCAN_EXCLUSION_FAULTS))

# Write one case and run the views script on it
define scan_exclusion_views
	@mkdir -p $(SCAN_EXCLUSION_RESULTS) $(SCAN_EXCLUSION_WORK)/views_$(1)
	EXCLUSION_FAULT=$(1) EXCLUSION_SOURCE=$(SCAN_EXCLUSION_ODB) EXCLUSION_BAD=$(SCAN_EXCLUSION_RESULTS)/$(1).odb \
		$(OPENROAD) -exit -no_init -no_splash -threads 1 tests/cases/scan_exclusion.tcl
	@echo "test-scan-exclusion-$(1): views of $(1).odb, log $(SCAN_EXCLUSION_WORK)/$(1).log"
	@if $(SCAN_EXCLUSION_FLOW) run RUN_SCRIPT=flow/pim_branch/views_layout.tcl RUN_LOG_NAME_STEM=views_$(1) \
		VIEWS_STAGE=$(1) VIEWS_DIR=$(SCAN_EXCLUSION_WORK)/views_$(1) > $(SCAN_EXCLUSION_WORK)/$(1).log 2>&1; then \
		echo pass > $(SCAN_EXCLUSION_WORK)/$(1).status; else echo fail > $(SCAN_EXCLUSION_WORK)/$(1).status; fi
	@grep -E "^views: |^Error" $(SCAN_EXCLUSION_WORK)/$(1).log || true
endef

test-scan-exclusion-spare-as-functional: SCAN_EXCLUSION_WHAT = a spare flop named like a functional one
test-scan-exclusion-spare-as-functional: SCAN_EXCLUSION_EXPECT = views: the chains hold [0-9]* flops of [0-9]*$$
test-scan-exclusion-functional-as-spare: SCAN_EXCLUSION_WHAT = a chain flop named like a spare
test-scan-exclusion-functional-as-spare: SCAN_EXCLUSION_EXPECT = views: 1 spare flops refused, among them spare spare_g0_2_sdfrbp_1 has D, SCD, SCE off its group's tie nets and drives a load on Q$$

.PHONY: test-scan-exclusion $(SCAN_EXCLUSION_TESTS)
test-scan-exclusion: $(SCAN_EXCLUSION_TESTS)

test-scan-exclusion-control:
	$(call scan_exclusion_views,control)
	@grep -q pass $(SCAN_EXCLUSION_WORK)/control.status || { \
		echo "test-scan-exclusion-control: FAIL, the views stopped on the database as built"; exit 1; }
	@grep -q "^views: [0-9]* scan flops on the chains, 40 spare flops off them$$" $(SCAN_EXCLUSION_WORK)/control.log || { \
		echo "test-scan-exclusion-control: FAIL, the views did not count 40 spare flops"; exit 1; }
	@echo "test-scan-exclusion-control: PASS, the views passed the database as built"

$(addprefix test-scan-exclusion-,$(SCAN_EXCLUSION_FAULTS)): test-scan-exclusion-%:
	$(call scan_exclusion_views,$*)
	@if grep -q pass $(SCAN_EXCLUSION_WORK)/$*.status; then \
		echo "test-scan-exclusion-$*: FAIL, the views passed $(SCAN_EXCLUSION_WHAT)"; exit 1; fi
	@grep -q "$(SCAN_EXCLUSION_EXPECT)" $(SCAN_EXCLUSION_WORK)/$*.log || { \
		echo "test-scan-exclusion-$*: FAIL, the views stopped for another reason"; exit 1; }
	@echo "test-scan-exclusion-$*: PASS, the views refused $(SCAN_EXCLUSION_WHAT)"

.PHONY: test-signoff-own
test-signoff-own: test-check-scan-shift test-check-xprop test-check-flat-sta test-check-targets test-check-tm2 \
	test-check-antenna test-check-antenna-deck $(if $(filter 1,$(SPARES)),test-check-spares test-scan-exclusion)

# Worst paths of the sign-off runs, for the run records
# Writes runs/RUN_worst_paths.rst for both levels' runs of each grade in
# SIGNOFF_GRADES, at that grade's period, timed with the kit's standard-cell
# Liberty. A run made before the move to it read the flow platform's older
# copy. To compare with that run's own figures, set
# WORST_CELL_LIB_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2/lib.
WORST_CELL_LIB_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
.PHONY: worst-paths
worst-paths:
	$(foreach grade,$(SIGNOFF_GRADES),CORE_PERIOD_NS=$(word 2,$(subst :, ,$(grade))) \
		WORST_WORK=build/worst_paths$(call run_suffix,$(subst :, ,$(grade))) \
		$(call own_runs,$(subst :, ,$(grade))) \
		WORST_CELL_LIB_DIR=$(WORST_CELL_LIB_DIR) tclsh scripts/signoff/worst_paths.tcl && ) true
