# Timing repair before the clock tree

# Repair setup on placement parasitics
estimate_parasitics -placement
report_worst_slack -max -digits 3
repair_timing -setup -repair_tns 100 -verbose

# Repair again without the buffer chains
source flow/forestay_pim/buffer_chains.tcl
if {[strip_buffer_chains]} {
    estimate_parasitics -placement
    repair_timing -setup -repair_tns 100 -verbose
    strip_buffer_chains
}

# Legalize the new cells
detailed_placement
check_placement -verbose

# Report the slack that the tree starts from
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew capacitance fanout}
