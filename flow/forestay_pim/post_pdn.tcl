# After the power grid

# Trim the channel straps, then check TopMetal2 spacing
source flow/forestay_pim/pdn_trim.tcl
source flow/forestay_pim/tm2_spacing.tcl

# Check that both supplies still reach every shape
foreach net {VDD VSS} {
    check_power_grid -net $net
}
