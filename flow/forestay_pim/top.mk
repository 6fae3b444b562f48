# Top-level flow for forestay_pim

# Read this after the repository Makefile, which defines the content stamps,
# the kit set-up and the partition's paths.
TOP_CONFIG := flow/forestay_pim/config.mk
TOP_FILE_LIST ?= designs/forestay_pim.files
TOP_WORK := build/forestay_pim
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/forestay_pim/base
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=$(NUM_CORES) \
	TOP_FILE_LIST=$(TOP_FILE_LIST)

# Partition views
# The top reads the views that the partition flow writes, from its routed
# database (make branch-views) or, for synthesis and placement alone, from an
# earlier stage (make branch-views-early). The partition's GDS is needed only
# where the final stage merges it into the top's.
BRANCH_VIEWS := $(BRANCH_WORK)/views
BRANCH_GDS := $(BRANCH_RESULTS)/6_final.gds
TOP_VIEWS = $(BRANCH_VIEWS)/pim_branch.lef \
	$(foreach corner,slow typ fast,$(BRANCH_VIEWS)/pim_branch_$(corner).lib)

$(TOP_STAMPS)/views.inputs: FORCE | setup
	@for view in $(TOP_VIEWS); do \
		if [ ! -s $$view ]; then echo "views: no $$view, run make branch-views" >&2; exit 1; fi; \
	done
	$(call content_stamp,$(TOP_VIEWS))

$(TOP_STAMPS)/views.done: $(TOP_STAMPS)/views.inputs
	touch $@

# Top synthesis
TOP_RTL = $(shell grep -v '^\s*\#' $(TOP_FILE_LIST))
TOP_SYNTH_INPUTS = $(TOP_FILE_LIST) $(TOP_RTL) $(TOP_CONFIG) $(TOP_VIEWS) \
	flow/common/synth.tcl flow/common/kit_libs.mk flow/forestay_pim/forestay_pim.sdc constraints/forestay_pim.func.sdc

$(TOP_STAMPS)/synth.inputs: $(TOP_STAMPS)/views.done FORCE
	$(call content_stamp,$(TOP_SYNTH_INPUTS))

$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.inputs
	$(TOP_FLOW) clean_synth
	$(TOP_FLOW) synth
	touch $@

# Floorplan and placement
# Each stage's stamp covers its own settings and scripts, so that a change to
# a later stage does not place the design again.
TOP_LAYOUT_INPUTS = $(TOP_RESULTS)/1_2_yosys.v $(TOP_SYNTH_INPUTS) \
	flow/forestay_pim/layout.mk flow/forestay_pim/layer_rc.tcl \
	$(addprefix flow/common/,ihp_tracks.tcl scan_replace.tcl scan_procs.tcl spares.tcl) \
	$(addprefix flow/forestay_pim/,fastroute.tcl macro_place.tcl pins.tcl rows.tcl pdn.tcl \
	tm2_spacing.tcl pdn_trim.tcl post_pdn.tcl scan_stitch.tcl band_release.tcl pre_detail_place.tcl spares.tcl)

$(TOP_STAMPS)/layout.inputs: $(TOP_STAMPS)/synth.done FORCE
	$(call content_stamp,$(TOP_LAYOUT_INPUTS))

$(TOP_STAMPS)/gpl.done: $(TOP_STAMPS)/layout.inputs
	$(TOP_FLOW) clean_floorplan clean_place
	$(TOP_FLOW) do-floorplan do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/gpl.done
	$(TOP_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# Clock tree, with setup repaired before it and both corners after it
TOP_CTS_INPUTS = $(addprefix flow/forestay_pim/,cts.mk pre_cts.tcl post_cts.tcl \
	timing_report.tcl buffer_chains.tcl)

$(TOP_STAMPS)/cts.inputs: FORCE
	$(call content_stamp,$(TOP_CTS_INPUTS))

$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/place.done $(TOP_STAMPS)/cts.inputs
	$(TOP_FLOW) clean_cts
	$(TOP_FLOW) do-cts
	touch $@

# Global routing
# The stage stops on overflow, and its report gives the timing at both
# corners, which must be nearly met before detailed routing starts.
TOP_ROUTE_INPUTS = $(addprefix flow/forestay_pim/,route.mk pre_global_route.tcl \
	post_global_route.tcl diodes.tcl timing_report.tcl)
TOP_REPORTS := $(TOP_WORK)/reports/ihp-sg13g2/forestay_pim/base

$(TOP_STAMPS)/route.inputs: FORCE
	$(call content_stamp,$(TOP_ROUTE_INPUTS))

$(TOP_STAMPS)/grt.done: $(TOP_STAMPS)/cts.done $(TOP_STAMPS)/route.inputs
	$(TOP_FLOW) clean_route
	$(TOP_FLOW) do-5_1_grt
	touch $@

# Detailed routing
# Detailed routing takes ROUTE_CORES threads. Its result does not depend on
# the thread count.
$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/grt.done
	cat $(TOP_REPORTS)/5_1_grt_gate.txt
	grep -q '^route gate: PASS' $(TOP_REPORTS)/5_1_grt_gate.txt
	$(TOP_FLOW) NUM_CORES=$(ROUTE_CORES) do-5_2_route
	touch $@

# Timing ECO on the routed design, and fill
# eco.tcl repairs slew, setup and hold on extracted wires at both corners,
# reroutes what changed and writes 5_route.odb in place of the flow's fill step.
TOP_ECO_INPUTS = $(addprefix flow/forestay_pim/,eco.tcl clock_balance.tcl timing_report.tcl buffer_chains.tcl diodes.tcl \
	route.mk fastroute.tcl)

$(TOP_STAMPS)/eco.inputs: FORCE
	$(call content_stamp,$(TOP_ECO_INPUTS))

$(TOP_STAMPS)/eco.done: $(TOP_STAMPS)/route.done $(TOP_STAMPS)/eco.inputs
	rm -f $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc
	$(TOP_FLOW) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=flow/forestay_pim/eco.tcl RUN_LOG_NAME_STEM=5_3_eco
	touch $@

# Mend on the routed top, with SPARES=1
# A gate that the ECO's diode rounds left over the antenna limit, or a driver
# of a net that its last reroute left over the slew limit, is sized up and
# its nets are routed again. With nothing over a limit, the database stands,
# so the stage can run again on its own output.
TOP_MEND_INPUTS = flow/forestay_pim/mend.tcl flow/forestay_pim/fastroute.tcl

$(TOP_STAMPS)/mend.inputs: FORCE
	$(call content_stamp,$(TOP_MEND_INPUTS))

$(TOP_STAMPS)/mend.done: $(TOP_STAMPS)/eco.done $(TOP_STAMPS)/mend.inputs
	$(TOP_FLOW) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=flow/forestay_pim/mend.tcl RUN_LOG_NAME_STEM=5_4_mend
	touch $@

# Final database, netlist, parasitics and GDS with the partitions merged
TOP_FINAL_INPUTS = $(BRANCH_GDS)

$(TOP_STAMPS)/final.inputs: FORCE
	$(call content_stamp,$(TOP_FINAL_INPUTS))

ifeq ($(SPARES),1)
TOP_ROUTED := $(TOP_STAMPS)/mend.done
else
TOP_ROUTED := $(TOP_STAMPS)/eco.done
endif

$(TOP_STAMPS)/final.done: $(TOP_ROUTED) $(TOP_STAMPS)/final.inputs
	$(TOP_FLOW) clean_finish
	$(TOP_FLOW) do-finish
	$(TOP_FLOW) do-gds
	touch $@

# Scan chain order and picture
# The chain order is traced from the final database, and the picture is drawn
# from the GDS.
TOP_VIEWS_DIR := $(TOP_WORK)/views
TOP_LAYOUT_VIEWS_INPUTS = $(BRANCH_VIEWS)/scan_chains.txt flow/forestay_pim/views.tcl \
	flow/forestay_pim/picture.py scripts/scan_trace.tcl

$(TOP_STAMPS)/layout_views.inputs: FORCE
	$(call content_stamp,$(TOP_LAYOUT_VIEWS_INPUTS))

$(TOP_STAMPS)/layout_views.done: $(TOP_STAMPS)/final.done $(TOP_STAMPS)/layout_views.inputs
	@mkdir -p $(TOP_VIEWS_DIR)
	$(TOP_FLOW) run RUN_SCRIPT=flow/forestay_pim/views.tcl RUN_LOG_NAME_STEM=views \
		VIEWS_DIR=$(TOP_VIEWS_DIR) BRANCH_CHAINS=$(BRANCH_VIEWS)/scan_chains.txt
	klayout -zz -r flow/forestay_pim/picture.py -rd gds=$(TOP_RESULTS)/6_final.gds \
		-rd layers=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp -rd png=$(TOP_VIEWS_DIR)/forestay_pim.png
	touch $@

.PHONY: top-views top-synth top-gpl top-place top-cts top-grt top-route top-eco top-mend top-final
top-views: $(TOP_STAMPS)/views.done
top-synth: $(TOP_STAMPS)/synth.done
top-gpl: $(TOP_STAMPS)/gpl.done
top-place: $(TOP_STAMPS)/place.done
top-cts: $(TOP_STAMPS)/cts.done
top-grt: $(TOP_STAMPS)/grt.done
top-route: $(TOP_STAMPS)/route.done
top-eco: $(TOP_STAMPS)/eco.done
top-mend: $(TOP_STAMPS)/mend.done
top-final: $(TOP_STAMPS)/final.done $(TOP_STAMPS)/layout_views.done
