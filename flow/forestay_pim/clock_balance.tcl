# Clock balance between the top and the partitions

# Measure the partitions' mean register arrival at the slow corner
# It is the arrival at each partition's clk pin plus the insertion delay of
# its timing view, the mean of the view's rising and falling clock tree path.
# The tree builder balanced the top's registers against this on placement
# estimates, which put the top's own tree about 0.6 ns slower than its
# extracted wires do. The top's registers then clock that much ahead of the
# partitions' registers, and port budgets counted from the top's registers
# differ from those counted over the whole block.
if {[info commands mean_clock_arrival] eq ""} {
    source /opt/signoff/sdc.tcl
}
proc view_insertion_delay {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set pattern {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-+0-9.eE]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-+0-9.eE]+)"\)}
    if {![regexp $pattern $text -> rise fall]} {
        error "clock: no max_clock_tree_path in $path"
    }
    return [expr {($rise + $fall) / 2.0}]
}
set insertion [view_insertion_delay $::env(ADDITIONAL_SLOW_LIBS)]

proc partition_arrival {insertion} {
    set arrivals {}
    foreach pin [get_pins u_branch*/clk] {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        lappend arrivals [sta::time_sta_ui [dict get $rising clk slow]]
    }
    if {[llength $arrivals] != 4} {
        error "clock: [llength $arrivals] partition clk pins have an arrival, expected 4"
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / 4.0 + $insertion}]
}
set top [mean_clock_arrival clk slow]
set partitions [partition_arrival $insertion]
puts [format "clock: partitions' registers at %.3f ns (view insertion %.3f ns), top's registers at %.3f ns, slow corner" \
    $partitions $insertion $top]

# Find the root of the top's own register tree
# It is the one load of the clk port's first buffer that leads to no
# partition clk pin.
set block [ord::get_db_block]
set partition_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pim_branch"} {
        lappend partition_clocks [$inst findITerm clk]
    }
}
proc reaches_partition {iterm partition_clocks depth} {
    if {$iterm in $partition_clocks} {
        return 1
    }
    if {$depth > 40} {
        return 0
    }
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        return 0
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        if {[reaches_partition $load $partition_clocks [expr {$depth + 1}]]} {
            return 1
        }
    }
    return 0
}
set port_net [[$block findBTerm clk] getNet]
set first [lindex [$port_net getITerms] 0]
if {[llength [$port_net getITerms]] != 1 || ![string match sg13g2_buf_* [[[$first getInst] getMaster] getName]]} {
    error "clock: the clk port does not drive exactly one buffer"
}
set root_net [[[$first getInst] findITerm X] getNet]
set roots {}
foreach load [$root_net getITerms] {
    if {[$load isOutputSignal]} continue
    if {![reaches_partition $load $partition_clocks 0]} {
        lappend roots $load
    }
}
if {[llength $roots] != 1} {
    error "clock: [llength $roots] loads of [$root_net getName] lead only to top registers, expected 1"
}
set root [lindex $roots 0]
puts "clock: top register tree starts at [[$root getInst] getName]/[[$root getMTerm] getName]"

# Delay the top's register tree by delay cells ahead of its root
# Each new cell starts as the largest delay cell and is swapped for smaller
# ones until it brings the two means closer. remove_buffers is not used, as it
# strips every buffer of the design when it cannot take the one named.
set dbu [$block getDbUnitsPerMicron]
lassign [[$root getInst] getLocation] x y
set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
set load_pin [get_pins [[$root getInst] getName]/[[$root getMTerm] getName]]
set candidates {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set stages 0
while {$stages < 8 && $partitions - $top > 0.03} {
    set gap [expr {$partitions - $top}]
    set name balance_$stages
    set buffer [insert_buffer -net [get_nets [$root_net getName]] -load_pins $load_pin \
        -buffer_cell [lindex $candidates 0] -buffer_name $name -net_name ${name}_net -location $location]
    set name [get_full_name $buffer]
    set inst [sta::sta_to_db_inst $buffer]
    foreach cell $candidates {
        $inst swapMaster [[ord::get_db] findMaster $cell]
        set delayed [mean_clock_arrival clk slow]
        if {abs($partitions - $delayed) < abs($gap)} break
    }
    puts [format "clock: %s (%s) moves the top's registers to %.3f ns" $name $cell $delayed]
    set top $delayed
    set load_pin [get_pins $name/A]
    incr stages
    if {abs($partitions - $delayed) >= abs($gap)} break
}
puts [format "clock: %d cells ahead of the top's register tree, which now clocks at %.3f ns against %.3f ns, slow corner, before the new wires are routed" \
    $stages $top $partitions]
