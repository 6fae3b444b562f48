# Abstract and netlists of one level for the hand-off

source flow/common/abstract.tcl
set design $::env(DESIGN_NAME)
set out $::env(HANDOFF_DIR)
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
puts "handoff: $design layout views from 6_final.odb"

# Write the abstract
write_level_abstract [file join $out $design.lef] [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] \
    [top_supply_layer $design]

# Find the masters without a signal pin
# Only these (fill, decap) are left out of the netlists, so the antenna diodes
# stay in, as they are in the GDS and in the netlist that sign-off compares
# with it.
set physical {}
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
    set signals 0
    foreach mterm [$master getMTerms] {
        incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
        lappend physical $name
    }
}
puts "handoff: netlists leave out [join [lsort $physical] {, }]"

# Write the netlists, the second with supply connections
write_verilog -remove_cells $physical [file join $out $design.v]
write_verilog -include_pwr_gnd -remove_cells $physical [file join $out $design.pg.v]
puts "handoff: wrote $design.v and $design.pg.v"
