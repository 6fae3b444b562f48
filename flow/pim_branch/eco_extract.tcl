# Extraction ahead of the repair on the routed partition

source flow/common/extract.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
write_corner_spefs [file join $::env(OBJECTS_DIR) 5_route] $::env(CORNERS)
