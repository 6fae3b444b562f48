# pim_branch layout settings, by stage

# Floorplan
# Width: three 416.64 um macros in the north row with 15.36 um between them, to the
# core edge, and from the core to the die (3 x 416.64 + 6 x 15.36 = 1342.08 um).
# Height: the first synthesis gave 350,711 um2 of cells (ABC's buffers removed, flops
# at scan size, ties added), which with 368,370 um2 of macros at 53% needs 1,356,750 um2
# of core. Over the core width of 1311.36 um that is 274 rows (1035.72 um), plus 2 x 15.12 um.
export DIE_AREA = 0 0 1342.08 1065.96
export CORE_AREA = 15.36 15.12 1326.72 1050.84
# Macro spacing, which is also the keep-out around each macro. 15.36 um is 32 sites
# and 15.12 um four rows, so the macros stay on the cell grid.
export BRANCH_MACRO_SPACING = 15.36 15.12
export MACRO_PLACE_HALO = $(BRANCH_MACRO_SPACING)
export MAKE_TRACKS = flow/common/ihp_tracks.tcl
export FASTROUTE_TCL = flow/common/ihp_fastroute.tcl
export POST_FLOORPLAN_TCL = flow/common/scan_replace.tcl
export MACRO_PLACEMENT_TCL = flow/pim_branch/floorplan.tcl
export TAPCELL_TCL = flow/pim_branch/rows.tcl
export PDN_TCL = flow/pim_branch/pdn.tcl
export MAX_ROUTING_LAYER = Metal5

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Chains are stitched by location once the cells have their places, and the
# checks then see the stitched design.
export POST_GLOBAL_PLACE_TCL = flow/pim_branch/post_global_place.tcl
# Spare groups join after the chains are stitched and before legalization, so
# that the start utilization and the chains are the logic's alone.
ifeq ($(SPARES),1)
export PRE_DETAIL_PLACE_TCL = flow/pim_branch/spares.tcl
endif
export POST_DETAIL_PLACE_TCL = flow/pim_branch/supply_check.tcl
