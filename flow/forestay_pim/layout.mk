# forestay_pim layout settings, by stage

# Floorplan
# Width: the partition (1342.08 um) plus a west margin of 19.20 um and an east
# channel of 89.28 um. The west margin holds 4.80 um for pin access, 26 sites
# (12.48 um) of rows for the stream port buffers and a 1.92 um keep-out. The
# channel holds the same keep-out, 172 sites (82.56 um) of rows for repeaters
# and 4.80 um for pin access, so 1342.08 + 19.20 + 89.28 = 1450.56 um.
# The channel's rows are sized for routing. About 200 nets run between the band
# and the partitions beside u_branch0, and the vertical layers give 3.7 tracks
# per um after the adjustments in fastroute.tcl, so 82.56 um is used to 65%.
# The planned 70 um channel would be 85% full by the same count.
# Height, in 3.78 um rows from the south: one row for pin access, three rows
# for the scan port buffers and a one-row keep-out (18.90 um), four partitions
# of 1065.96 um with two-row channels (3 x 7.56 um), a one-row keep-out, the
# top's band of 116 rows (438.48 um) and one row for pin access, in all
# 18.90 + 4263.84 + 22.68 + 3.78 + 438.48 + 3.78 = 4751.46 um.
# The band's fence (1345.92 by 430.92 um) holds the top's cells at 53% once
# they are routed: 310,000 um2 with scan flops, repair buffers, the clock tree
# and diodes, against 231,000 um2 from synthesis (ABC's buffers left out). A
# band of 93 rows held them at 69%, and detailed routing detoured the NCO
# table's nets to twice their length.
# The partition came out 116 um taller than the planned 950 um, and the band
# 87 um taller than the planned 350 um, so the block is 4,751 um tall instead
# of about 4,250.
export DIE_AREA = 0 0 1450.56 4751.46
export CORE_AREA = 4.80 3.78 1445.76 4747.68
export PARTITION_ORIGIN = 19.20 18.90
export PARTITION_CHANNEL = 7.56
export MACRO_PLACE_HALO = 1.92 3.78
export MAKE_TRACKS = flow/common/ihp_tracks.tcl
export LAYER_PARASITICS_FILE = flow/forestay_pim/layer_rc.tcl
export FASTROUTE_TCL = flow/forestay_pim/fastroute.tcl
export MACRO_PLACEMENT_TCL = flow/forestay_pim/macro_place.tcl
export POST_MACRO_PLACE_TCL = flow/forestay_pim/pins.tcl
export TAPCELL_TCL = flow/forestay_pim/rows.tcl
export PDN_TCL = flow/forestay_pim/pdn.tcl
export POST_PDN_TCL = flow/forestay_pim/post_pdn.tcl
# Scan flops go in before the power grid, because scan_replace crashes on IHP
# once the grid exists.
export POST_FLOORPLAN_TCL = flow/common/scan_replace.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Placement
# The band's fence is 50% full at placement, so a target density of 0.55
# spreads the cells over it.
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 1
# The band's fence is released before legalization, and with SPARES=1 the
# spare groups join there, after the chains are stitched.
ifeq ($(SPARES),1)
export PRE_DETAIL_PLACE_TCL = flow/forestay_pim/pre_detail_place.tcl
else
export PRE_DETAIL_PLACE_TCL = flow/forestay_pim/band_release.tcl
endif
# The chains are stitched by location once the cells have their places, so the
# repair that follows buffers their long wires to the south pins.
export POST_GLOBAL_PLACE_TCL = flow/forestay_pim/scan_stitch.tcl

# Timing-driven placement
# Reweight at 25% and 15% of the placer's overflow, which is the mean over the
# band's fence and the rest of the core, where only port buffers move and the
# overflow settles at 10%. These are the band's own 40% and 20%, after the
# routability passes. At the default 64% the rebuffering ran at the first
# iteration, with the band still at 98% and its cells stacked, and stopped on
# more than eight loads at one point (RSZ-2008).
export GPL_TIMING_DRIVEN = 1
export GLOBAL_PLACEMENT_ARGS = -timing_driven_net_reweight_overflow {25 15}
