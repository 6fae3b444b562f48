# Scan chains for pim_branch

source flow/common/scan_procs.tcl

# Cut the flops into four bands
# Chain 0 takes the southern band, nearest the scan pins in the east edge's
# lower group.
set chains {}
set chain 0
foreach flops [band_chains [scan_flops] 4] {
    dict set chains $chain $flops
    incr chain
}

# Stitch each chain
# The port buffers stand 10 um inside the core, level with their east pins.
stitch_chains $chains 10 "Scan chain order as stitched after global placement by flow/pim_branch/scan_stitch.tcl"
