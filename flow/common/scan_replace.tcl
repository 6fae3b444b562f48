# Scan flops

# Swap every flop for its scan twin
# This must come before the power grid, because scan_replace crashes on IHP
# once the grid is built. Hardened blocks keep their own chains.
scan_replace

# Hold the chains open
# The chains are not stitched yet, so scan_in and scan_out stay as the RTL ties
# them. Meanwhile each scan flop takes scan_en on SCE and its own output on SCD,
# which leaves no scan pin floating or untimed. Stitching rewires SCD.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan 0
set plain {}
set spares 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
        incr spares
    } elseif {[string match sg13g2_sdf* $master]} {
        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
            set output [$inst findITerm Q_N]
        }
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm SCD] connect [$output getNet]
        incr scan
    } elseif {[string match sg13g2_df* $master]} {
        lappend plain [$inst getName]
    }
}

# Report the swap
puts "scan: $scan scan flops, [llength $plain] plain flops left, $spares spare cells left out"
if {[llength $plain]} {
    error "scan: no scan twin for [join [lrange $plain 0 9] {, }]"
}
