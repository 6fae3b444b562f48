# Hand-off views of both levels

# Read this after the top's fragment. The hand-off reads the routed databases,
# their GDS and the whole sign-off runs, and rebuilds nothing of the flow. Each
# level's files go to build/handoff/LEVEL and the session logs to
# build/handoff_work/LEVEL.
HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_LEVELS := pim_branch forestay_pim

# Grades
# Each grade of SIGNOFF_GRADES gets its own SDC of each mode, sign-off report
# and canceller timing page from the one routed layout of each level, written
# as NAME:PERIOD here. The plain grade keeps the plain file names, and another
# adds its name (LEVEL-122m88.func.sdc, LEVEL-122m88_signoff.json,
# canceller_timing_122m88.rst).
HANDOFF_GRADES = $(foreach grade,$(SIGNOFF_GRADES),$(word 1,$(subst :, ,$(grade))):$(word 2,$(subst :, ,$(grade))))
grade_period = $(word 2,$(subst :, ,$(filter $(1):%,$(SIGNOFF_GRADES))))

# Commit of the hand-off
# The generated timing document itself does not count as a change.
HANDOFF_COMMIT = $(shell git rev-parse HEAD)$(shell git status --porcelain -- . ':!doc/canceller_timing*.rst' | grep -q . && echo ' with uncommitted changes')

# One level's flow, reading its finished results
# Logs, reports and objects go to the hand-off's work folder. The top reads the
# partition's views from the hand-off, which are written from the same routed
# database with the kit's Liberty.
handoff_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=build/$(1) NUM_CORES=$(NUM_CORES) \
	LOG_DIR=$(HANDOFF_WORK)/$(1)/logs REPORTS_DIR=$(HANDOFF_WORK)/$(1)/reports \
	OBJECTS_DIR=$(HANDOFF_WORK)/$(1)/objects BRANCH_VIEWS=$(HANDOFF)/pim_branch

# Views of one level
# The sign-off run of each grade is checked first: it must be whole, of this
# database and GDS, and timed at the grade's period. Each Liberty view is
# written in a session of its own with only its corner loaded, as the
# partition's views are, and extracts the SPEF that it reads.
# The spare list is written from the routed database and read back against it.
# Each mode's SDC is written for each grade with its port budgets resolved to a
# register clock pin and its core period fixed, and timed again alone against
# the project's SDC at that period.
.PHONY: handoff-pim_branch handoff-forestay_pim
handoff-forestay_pim: handoff-pim_branch
handoff-pim_branch handoff-forestay_pim: handoff-%: | setup
	@echo "handoff: $*"
	rm -rf $(HANDOFF)/$* $(HANDOFF_WORK)/$*
	mkdir -p $(HANDOFF)/$* $(HANDOFF_WORK)/$*
	for grade in $(HANDOFF_GRADES); do \
		tclsh scripts/handoff/inputs.tcl $* $(HANDOFF)/$* $${grade%:*} $${grade#*:}; \
	done
	cp build/$*/results/ihp-sg13g2/$*/base/6_final.gds $(HANDOFF)/$*/$*.gds
	for corner in slow typ fast; do \
		$(call handoff_flow,$*) run RUN_SCRIPT=flow/common/views_timing.tcl RUN_LOG_NAME_STEM=timing_$$corner \
			VIEWS_STAGE=6_final VIEWS_CORNER=$$corner VIEWS_DIR=$(HANDOFF)/$*; \
	done
	for grade in $(HANDOFF_GRADES); do \
		name=$${grade%:*}; period=$${grade#*:}; suffix=$$([ $$name = plain ] || echo -$$name); \
		for mode in func shift; do \
			$(call handoff_flow,$*) run RUN_SCRIPT=scripts/handoff/sdc.tcl RUN_LOG_NAME_STEM=sdc$${suffix}_$$mode \
				CORE_PERIOD_NS=$$period HANDOFF_GRADE=$$name HANDOFF_DIR=$(HANDOFF)/$* HANDOFF_MODE=$$mode \
				HANDOFF_SDC_WORK=$(HANDOFF_WORK)/$*/sdc; \
			$(call handoff_flow,$*) run RUN_SCRIPT=scripts/handoff/sdc_check.tcl RUN_LOG_NAME_STEM=sdc_check$${suffix}_$$mode \
				CORE_PERIOD_NS=$$period HANDOFF_GRADE=$$name HANDOFF_DIR=$(HANDOFF)/$* HANDOFF_MODE=$$mode \
				HANDOFF_SDC_WORK=$(HANDOFF_WORK)/$*/sdc HANDOFF_SDC=$(HANDOFF)/$*/$*$$suffix.$$mode.sdc; \
		done; \
	done
	$(call handoff_flow,$*) run RUN_SCRIPT=scripts/handoff/layout.tcl RUN_LOG_NAME_STEM=layout \
		HANDOFF_DIR=$(HANDOFF)/$*
ifeq ($(SPARES),1)
	$(call handoff_flow,$*) run RUN_SCRIPT=scripts/handoff/spares.tcl RUN_LOG_NAME_STEM=spares \
		HANDOFF_DIR=$(HANDOFF)/$*
endif
	for grade in $(HANDOFF_GRADES); do \
		tclsh scripts/handoff/against_signoff.tcl $* $(HANDOFF)/$* $${grade%:*}; \
	done
	klayout -zz -r scripts/handoff/gds_check.py -rd gds=$(HANDOFF)/$*/$*.gds \
		-rd netlist=$(HANDOFF)/$*/$*.v -rd top=$*
	@echo "handoff: $* done"

# Timing of the result link and pass-through for the canceller
# Writes one page for each grade at its period from the top's hand-off Liberty,
# doc/canceller_timing.rst for the plain grade and doc/canceller_timing_NAME.rst
# for another, and checks each against timing of the routed top on its
# extracted parasitics.
canceller_page = doc/canceller_timing$$([ $${grade%:*} = plain ] || echo _$${grade%:*}).rst
CANCELLER_TIMING = for grade in $(HANDOFF_GRADES); do \
		$(call handoff_flow,forestay_pim) run RUN_SCRIPT=scripts/handoff/canceller_timing.tcl \
			RUN_LOG_NAME_STEM=canceller_timing_$${grade%:*} HANDOFF_DIR=$(HANDOFF)/forestay_pim \
			CORE_PERIOD_NS=$${grade\#*:} CANCELLER_DOC=$(canceller_page) HANDOFF_COMMIT="$(HANDOFF_COMMIT)"; \
	done

.PHONY: canceller-timing
canceller-timing: | setup
	$(CANCELLER_TIMING)

# Whole hand-off
.PHONY: handoff
handoff: handoff-pim_branch handoff-forestay_pim
	$(CANCELLER_TIMING)
	for grade in $(HANDOFF_GRADES); do \
		cp $(canceller_page) $(HANDOFF)/forestay_pim/; \
	done
	tclsh scripts/handoff/manifest.tcl $(HANDOFF) "$(HANDOFF_COMMIT)" "$(HANDOFF_GRADES)" $(HANDOFF_LEVELS)

# Failures on bad inputs
# Each test feeds a hand-off check a bad input and passes only when the check
# fails with the expected message. They read a finished hand-off.
HANDOFF_TESTS := $(HANDOFF_WORK)/tests
define handoff_refuses
	@cat $(HANDOFF_TESTS)/$(1).log
	@grep -q "$(2)" $(HANDOFF_TESTS)/$(1).log || { \
		echo "test-check-$(1): FAIL, the check failed for another reason"; exit 1; }
	@echo "test-check-$(1): PASS, the check refused the bad input"
endef

# A sign-off report of another partition GDS
.PHONY: test-check-handoff-inputs
test-check-handoff-inputs:
	@mkdir -p $(HANDOFF_TESTS)/old_run $(HANDOFF_TESTS)/inputs
	sed -E 's#("build/pim_branch/results/ihp-sg13g2/pim_branch/base/6_final.gds": ")[0-9a-f]+#\1$(shell printf '0%.0s' $$(seq 64))#' \
		build/signoff/pim_branch_full/report.json > $(HANDOFF_TESTS)/old_run/report.json
	@! cmp -s build/signoff/pim_branch_full/report.json $(HANDOFF_TESTS)/old_run/report.json
	@if SIGNOFF_RUN_PIM_BRANCH=$(HANDOFF_TESTS)/old_run tclsh scripts/handoff/inputs.tcl pim_branch \
		$(HANDOFF_TESTS)/inputs plain $(call grade_period,plain) > $(HANDOFF_TESTS)/handoff-inputs.log 2>&1; then \
		cat $(HANDOFF_TESTS)/handoff-inputs.log; echo "test-check-handoff-inputs: FAIL, the check passed an older GDS"; exit 1; fi
	$(call handoff_refuses,handoff-inputs,is of an older build/pim_branch/results/ihp-sg13g2/pim_branch/base/6_final.gds)

# The top's supply pins checked against the partition's layer
.PHONY: test-check-handoff-abstract
test-check-handoff-abstract:
	@mkdir -p $(HANDOFF_TESTS)
	@if $(OPENROAD) -exit -no_init -no_splash -threads 1 tests/cases/abstract_wrong_layer.tcl \
		> $(HANDOFF_TESTS)/handoff-abstract.log 2>&1; then \
		cat $(HANDOFF_TESTS)/handoff-abstract.log; echo "test-check-handoff-abstract: FAIL, the check passed the wrong layer"; exit 1; fi
	$(call handoff_refuses,handoff-abstract,expected TopMetal1 alone)

# A partition SPEF with one net's capacitance changed
.PHONY: test-check-handoff-spef
test-check-handoff-spef:
	@mkdir -p $(HANDOFF_TESTS)/spef
	cp $(HANDOFF)/pim_branch/pim_branch_*.spef $(HANDOFF)/pim_branch/pim_branch.v $(HANDOFF_TESTS)/spef/
	sed -i -E '0,/^\*D_NET /s/^(\*D_NET \S+) \S+/\1 9.999/' $(HANDOFF_TESTS)/spef/pim_branch_slow.spef
	@! cmp -s $(HANDOFF)/pim_branch/pim_branch_slow.spef $(HANDOFF_TESTS)/spef/pim_branch_slow.spef
	@if tclsh scripts/handoff/against_signoff.tcl pim_branch $(HANDOFF_TESTS)/spef plain \
		> $(HANDOFF_TESTS)/handoff-spef.log 2>&1; then \
		cat $(HANDOFF_TESTS)/handoff-spef.log; echo "test-check-handoff-spef: FAIL, the check passed a changed SPEF"; exit 1; fi
	$(call handoff_refuses,handoff-spef,pim_branch_slow.spef differs from the sign-off extraction)

# A partition GDS whose 256x32 macro was never merged
.PHONY: test-check-handoff-gds
test-check-handoff-gds:
	@mkdir -p $(HANDOFF_TESTS)
	klayout -zz -r tests/cases/empty_macro_gds.py -rd source=$(HANDOFF)/pim_branch/pim_branch.gds \
		-rd target=$(HANDOFF_TESTS)/empty_macro.gds
	@if klayout -zz -r scripts/handoff/gds_check.py -rd gds=$(HANDOFF_TESTS)/empty_macro.gds \
		-rd netlist=$(HANDOFF)/pim_branch/pim_branch.v -rd top=pim_branch > $(HANDOFF_TESTS)/handoff-gds.log 2>&1; then \
		cat $(HANDOFF_TESTS)/handoff-gds.log; echo "test-check-handoff-gds: FAIL, the check passed an empty macro"; exit 1; fi
	$(call handoff_refuses,handoff-gds,holds empty cells: RM_IHPSG13_1P_256x32_c2_bm_bist)

# A top Liberty whose rising res_valid arc is 0.1 ns late
.PHONY: test-check-canceller-timing
test-check-canceller-timing:
	@mkdir -p $(HANDOFF_TESTS)
	tclsh tests/cases/late_res_valid.tcl $(HANDOFF)/forestay_pim $(HANDOFF_TESTS)/late_liberty
	@if $(call handoff_flow,forestay_pim) run RUN_SCRIPT=scripts/handoff/canceller_timing.tcl \
		RUN_LOG_NAME_STEM=test_canceller_timing HANDOFF_DIR=$(HANDOFF)/forestay_pim \
		CANCELLER_LIBERTY_DIR=$(HANDOFF_TESTS)/late_liberty CANCELLER_DOC=$(HANDOFF_TESTS)/canceller_timing.rst \
		HANDOFF_COMMIT="$(HANDOFF_COMMIT)" > $(HANDOFF_TESTS)/canceller-timing.log 2>&1; then \
		cat $(HANDOFF_TESTS)/canceller-timing.log; echo "test-check-canceller-timing: FAIL, the check passed a late arc"; exit 1; fi
	$(call handoff_refuses,canceller-timing,res_valid latest rise at slow: Liberty)

# A top SDC whose budgets count from the clock port, not the register pin
.PHONY: test-check-handoff-sdc
test-check-handoff-sdc:
	@mkdir -p $(HANDOFF_TESTS)
	sed -E 's/ -reference_pin \[get_pins \{[^}]*\}\]//' $(HANDOFF)/forestay_pim/forestay_pim.func.sdc \
		> $(HANDOFF_TESTS)/no_reference.func.sdc
	@! cmp -s $(HANDOFF)/forestay_pim/forestay_pim.func.sdc $(HANDOFF_TESTS)/no_reference.func.sdc
	@if $(call handoff_flow,forestay_pim) run RUN_SCRIPT=scripts/handoff/sdc_check.tcl \
		RUN_LOG_NAME_STEM=test_sdc_check CORE_PERIOD_NS=$(call grade_period,plain) HANDOFF_GRADE=plain \
		HANDOFF_DIR=$(HANDOFF)/forestay_pim HANDOFF_MODE=func \
		HANDOFF_SDC_WORK=$(HANDOFF_WORK)/forestay_pim/sdc HANDOFF_SDC=$(HANDOFF_TESTS)/no_reference.func.sdc \
		> $(HANDOFF_TESTS)/handoff-sdc.log 2>&1; then \
		cat $(HANDOFF_TESTS)/handoff-sdc.log; echo "test-check-handoff-sdc: FAIL, the check passed budgets from the clock port"; exit 1; fi
	$(call handoff_refuses,handoff-sdc,port slacks differ from the project's SDC)

# A top SDC of the last grade whose core period is the first grade's
PERIOD_TEST_GRADE = $(subst :, ,$(lastword $(SIGNOFF_GRADES)))
PERIOD_TEST_SDC = $(HANDOFF)/forestay_pim/forestay_pim$(call run_suffix,$(PERIOD_TEST_GRADE)).func.sdc
WRONG_PERIOD = $(word 2,$(subst :, ,$(firstword $(SIGNOFF_GRADES))))
.PHONY: test-check-handoff-sdc-period
test-check-handoff-sdc-period:
	@mkdir -p $(HANDOFF_TESTS)
	@if [ "$(word 2,$(PERIOD_TEST_GRADE))" = "$(WRONG_PERIOD)" ]; then \
		echo "test-check-handoff-sdc-period: FAIL, SIGNOFF_GRADES needs two grades of different periods"; exit 1; fi
	sed -E 's/^set core_period \S+$$/set core_period $(WRONG_PERIOD)/' $(PERIOD_TEST_SDC) \
		> $(HANDOFF_TESTS)/wrong_period.func.sdc
	@! cmp -s $(PERIOD_TEST_SDC) $(HANDOFF_TESTS)/wrong_period.func.sdc
	@if $(call handoff_flow,forestay_pim) run RUN_SCRIPT=scripts/handoff/sdc_check.tcl \
		RUN_LOG_NAME_STEM=test_sdc_period CORE_PERIOD_NS=$(word 2,$(PERIOD_TEST_GRADE)) \
		HANDOFF_GRADE=$(word 1,$(PERIOD_TEST_GRADE)) HANDOFF_DIR=$(HANDOFF)/forestay_pim HANDOFF_MODE=func \
		HANDOFF_SDC_WORK=$(HANDOFF_WORK)/forestay_pim/sdc HANDOFF_SDC=$(HANDOFF_TESTS)/wrong_period.func.sdc \
		> $(HANDOFF_TESTS)/handoff-sdc-period.log 2>&1; then \
		cat $(HANDOFF_TESTS)/handoff-sdc-period.log; echo "test-check-handoff-sdc-period: FAIL, the check passed the other grade's period"; exit 1; fi
	$(call handoff_refuses,handoff-sdc-period,core_period is $(WRONG_PERIOD) ns.* port slacks differ)

# A partition database with one spare gate removed
.PHONY: test-check-handoff-spares
test-check-handoff-spares:
	@mkdir -p $(HANDOFF_TESTS)/spares
	CHECK_SOURCE=build/pim_branch/results/ihp-sg13g2/pim_branch/base/6_final.odb \
		CHECK_ODB=$(HANDOFF_TESTS)/spare_removed.odb \
		$(OPENROAD) -exit -no_init -no_splash -threads 1 tests/cases/spare_removed.tcl
	@if $(call handoff_flow,pim_branch) run RUN_SCRIPT=scripts/handoff/spares.tcl RUN_LOG_NAME_STEM=test_spares \
		SPARES_ODB=$(HANDOFF_TESTS)/spare_removed.odb HANDOFF_DIR=$(HANDOFF_TESTS)/spares \
		> $(HANDOFF_TESTS)/handoff-spares.log 2>&1; then \
		cat $(HANDOFF_TESTS)/handoff-spares.log; echo "test-check-handoff-spares: FAIL, the check passed a group without a cell"; exit 1; fi
	$(call handoff_refuses,handoff-spares,group 3 lacks spare_g3_1_nand2_1)

# A top database with an hclk spare flop moved to the clk tree
.PHONY: test-check-handoff-spare-clock
test-check-handoff-spare-clock:
	@mkdir -p $(HANDOFF_TESTS)/spares
	CHECK_SOURCE=build/forestay_pim/results/ihp-sg13g2/forestay_pim/base/6_final.odb \
		CHECK_ODB=$(HANDOFF_TESTS)/spare_clock_moved.odb SPARES_LIST=$(HANDOFF)/forestay_pim/forestay_pim_spares.txt \
		$(OPENROAD) -exit -no_init -no_splash -threads 1 tests/cases/spare_clock_moved.tcl
	@if $(call handoff_flow,forestay_pim) run RUN_SCRIPT=scripts/handoff/spares.tcl RUN_LOG_NAME_STEM=test_spare_clock \
		SPARES_ODB=$(HANDOFF_TESTS)/spare_clock_moved.odb HANDOFF_DIR=$(HANDOFF_TESTS)/spares \
		> $(HANDOFF_TESTS)/handoff-spare-clock.log 2>&1; then \
		cat $(HANDOFF_TESTS)/handoff-spare-clock.log; echo "test-check-handoff-spare-clock: FAIL, the check passed a group on two clocks"; exit 1; fi
	$(call handoff_refuses,handoff-spare-clock,has flops on more than one clock: spare_g[0-9]*_[01]_sdfrbp_1 on clk and spare_g[0-9]*_[01]_sdfrbp_1 on hclk)

.PHONY: test-handoff
test-handoff: test-check-handoff-inputs test-check-handoff-abstract test-check-handoff-spef \
	test-check-handoff-gds test-check-canceller-timing test-check-handoff-sdc test-check-handoff-sdc-period \
	$(if $(filter 1,$(SPARES)),test-check-handoff-spares test-check-handoff-spare-clock)
