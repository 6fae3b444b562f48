# Layout views of pim_branch

source $::env(SCRIPTS_DIR)/util.tcl
source scripts/scan_trace.tcl
set stage $::env(VIEWS_STAGE)
set views $::env(VIEWS_DIR)
foreach lib $::env(TYP_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]

# Write the abstract
source flow/common/abstract.tcl
write_level_abstract [file join $views pim_branch.lef] [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] \
    [top_supply_layer pim_branch]

# Write the netlist without fill and other physical cells
write_verilog -remove_cells [find_physical_only_masters] [file join $views pim_branch.v]

# Trace the scan chains and write their order
set path [file join $views scan_chains.txt]
set file [open $path w]
puts $file "# Scan chains of pim_branch, traced from $stage.odb by flow/pim_branch/views_layout.tcl"
puts $file "# The flop at position 0 takes scan_in on its SCD pin, and the last one drives scan_out."
puts $file "# Chains shift on the rising edge of clk while scan_en is high and rst_n is high."
puts $file "# Names are the netlist's escaped identifiers, without the backslash."
puts $file "# inverted is 1 where an odd number of inverters lies between scan_in and the flop."
puts $file "# chain position instance inverted"
set total 0
for {set chain 0} {$chain < 4} {incr chain} {
    lassign [trace_scan_chain $block $chain] flops end
    if {$end ne "scan_out\[$chain\]"} {
        error "views: chain $chain ends at $end, not scan_out\[$chain\]"
    }
    set position 0
    foreach flop $flops {
        lassign $flop inst inverted
        puts $file "$chain $position [string map {\\ {}} [$inst getName]] $inverted"
        incr position
    }
    incr total $position
    puts "views: chain $chain holds $position flops"
}
close $file

# Check that the chains hold every functional scan flop and no spare
lassign [scan_flop_census $block] functional spares problems
if {[llength $problems]} {
    error "views: [llength $problems] spare flops refused, among them [lindex $problems 0]"
}
if {$total != [llength $functional]} {
    error "views: the chains hold $total flops of [llength $functional]"
}
puts "views: $total scan flops on the chains, [llength $spares] spare flops off them"
puts "views: wrote $path"
