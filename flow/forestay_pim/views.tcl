# Scan chain order of forestay_pim

source $::env(SCRIPTS_DIR)/util.tcl
source scripts/scan_trace.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

# Follow a net through buffers and inverters
# Returns {kind object inverted} for each other load (kind pin) and each output
# port (kind port) reached.
proc wire_ends {net} {
    set ends {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inverted
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ends [list port $bterm $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {$master eq "sg13g2_antennanp"} continue
            if {[regexp {^sg13g2_(buf|dlygate|inv)} $master -> kind]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] [expr {$inverted ^ ($kind eq "inv")}]]
                    }
                }
            } else {
                lappend ends [list pin $iterm $inverted]
            }
        }
    }
    return $ends
}

# Read the partition's own chain order
set branch_chains {}
set file [open $::env(BRANCH_CHAINS)]
foreach line [split [read $file] "\n"] {
    if {[string match "#*" $line] || [llength $line] != 4} continue
    lassign $line chain position inst inverted
    dict lappend branch_chains $chain [list $inst $inverted]
}
close $file

set path [file join $::env(VIEWS_DIR) scan_chains.txt]
set file [open $path w]
puts $file "# Scan chains of forestay_pim, traced from 6_final.odb by flow/forestay_pim/views.tcl"
puts $file "# Chains 0 to 15 run through the partitions (chains 0 to 3 of u_branch0 to u_branch3), 16 to 18 through"
puts $file "# the top's clk flops and 19 through its hclk flops. The flop at position 0 takes scan_in on its SCD pin,"
puts $file "# and the last one drives scan_out. Chains shift on the rising edge of their clock while scan_en and"
puts $file "# test_mode are high. inverted is 1 where an odd number of inverters lies between scan_in and the flop."
puts $file "# chain position instance inverted"

# Trace the partitions' chains through the top's wires
for {set chain 0} {$chain < 16} {incr chain} {
    set partition "u_branch[expr {$chain / 4}]"
    set local [expr {$chain % 4}]
    set ends [wire_ends [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    lassign [lindex $ends 0] kind target inverted
    if {[llength $ends] != 1 || $kind ne "pin"
        || [[$target getInst] getName] ne $partition || [[$target getMTerm] getName] ne "scan_in\[$local\]"} {
        error "views: scan_in\[$chain\] does not reach $partition/scan_in\[$local\] alone"
    }
    set position 0
    foreach flop [dict get $branch_chains $local] {
        lassign $flop inst flipped
        puts $file "$chain $position $partition/$inst [expr {$inverted ^ $flipped}]"
        incr position
    }
    set ends [wire_ends [[[$block findInst $partition] findITerm "scan_out\[$local\]"] getNet]]
    lassign [lindex $ends 0] kind target
    if {[llength $ends] != 1 || $kind ne "port" || [$target getName] ne "scan_out\[$chain\]"} {
        error "views: $partition/scan_out\[$local\] does not reach scan_out\[$chain\] alone"
    }
    puts "views: chain $chain holds $position flops of $partition"
}

# Trace the top's own chains
set total 0
for {set chain 16} {$chain < 20} {incr chain} {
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

# Check that the top's chains hold every functional scan flop and no spare
lassign [scan_flop_census $block] functional spares problems
if {[llength $problems]} {
    error "views: [llength $problems] spare flops refused, among them [lindex $problems 0]"
}
if {$total != [llength $functional]} {
    error "views: the top's chains hold $total flops of [llength $functional]"
}
puts "views: $total scan flops on the top's chains, [llength $spares] spare flops off them"
puts "views: wrote $path"
