# Scan chains for forestay_pim

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the clock port behind a flop's clock pin
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    error "scan: no clock port behind [$inst getName]"
}

# Find the flop whose D pin a flop's Q reaches through buffers and inverters
proc data_successor {inst} {
    set found {}
    set queue [list [[$inst findITerm Q] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match sg13g2_sdf* $master] && $pin eq "D"} {
                lappend found $load
            } elseif {[regexp {^sg13g2_(buf|inv)_} $master] && $pin eq "A"} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    if {[llength $found] != 1} {
        error "scan: [$inst getName] reaches [llength $found] flops, expected one second stage"
    }
    return [lindex $found 0]
}

# Sort the scan flops by clock, with their centres
# Synchronizer first stages (pim_sync's meta, pim_reset_sync's stage1 and the
# core-in-reset flag's reset_seen) are kept apart and tied to their successor.
set first_stage_patterns {*.meta$_* *u_core_reset.stage1$_* *.reset_seen$_*}
set domains {clk {} hclk {}}
set leads {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set port [clock_port $inst]
    if {![dict exists $domains $port]} {
        error "scan: [$inst getName] is clocked from $port"
    }
    set first_stage 0
    foreach pattern $first_stage_patterns {
        if {[string match $pattern [$inst getName]]} {
            set first_stage 1
        }
    }
    if {$first_stage} {
        set successor [data_successor $inst]
        if {[clock_port $successor] ne $port} {
            error "scan: [$inst getName] and [$successor getName] are clocked apart"
        }
        dict set leads [$successor getName] $inst
        continue
    }
    set box [$inst getBBox]
    dict lappend domains $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "scan: [llength [dict get $domains clk]] clk and [llength [dict get $domains hclk]] hclk flops,\
    [dict size $leads] synchronizer first stages"

# Order flops as a snake through 40 um columns
# Columns run west to east, or east to west when westward is set, and the
# direction within a column alternates.
proc snake {flops westward} {
    set width [expr {40 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set columns {}
    foreach flop $flops {
        dict lappend columns [expr {[lindex $flop 1] / $width}] $flop
    }
    set keys [lsort -integer [dict keys $columns]]
    if {$westward} {
        set keys [lreverse $keys]
    }
    set path {}
    set upward 1
    foreach key $keys {
        set column [lsort -integer -index 2 [dict get $columns $key]]
        lappend path {*}[expr {$upward ? $column : [lreverse $column]}]
        set upward [expr {!$upward}]
    }
    return [lmap flop $path {lindex $flop 0}]
}

# Put each first stage right ahead of its successor
# A chain that ends on a first stage, or passes from one to another flop, gives
# that stage a second load, which the crossing check refuses.
proc with_first_stages {order leads} {
    set path {}
    foreach inst $order {
        set ahead {}
        set name [$inst getName]
        while {[dict exists $leads $name]} {
            set lead [dict get $leads $name]
            set ahead [linsert $ahead 0 $lead]
            set name [$lead getName]
        }
        lappend path {*}$ahead $inst
    }
    return $path
}

# Cut a domain into horizontal bands, one for each chain
# The southern band takes the first chain. Each chain runs west through the
# lower half of its band and back east through the upper half, so that both
# ends lie at the east end, above the channel that leads to the scan pins.
proc domain_chains {flops count leads} {
    set flops [lsort -integer -index 2 $flops]
    set total [llength $flops]
    set chains {}
    set first 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set length [expr {$total / $count + ($chain < $total % $count)}]
        set band [lrange $flops $first [expr {$first + $length - 1}]]
        set half [expr {$length / 2}]
        set order [concat [snake [lrange $band 0 [expr {$half - 1}]] 1] [snake [lrange $band $half end] 0]]
        lappend chains [with_first_stages $order $leads]
        incr first $length
    }
    return $chains
}

set chains {}
set index 16
foreach chain [domain_chains [dict get $domains clk] 3 $leads] {
    dict set chains $index $chain
    incr index
}
dict set chains 19 [lindex [domain_chains [dict get $domains hclk] 1 $leads] 0]

# Place a new cell inside the core above a south pin
# The detailed placer moves it onto a row.
proc place_by_pin {inst bterm} {
    set block [ord::get_db_block]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[[$block getCoreArea] yMin] + 4 * [$block getDbUnitsPerMicron]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Stitch each chain
# scan_in enters through a buffer at its pin, each flop's SCD takes the previous
# flop's Q, and the last Q leaves through a buffer that replaces the RTL's tie
# cell on scan_out.
set buffer [[ord::get_db] findMaster sg13g2_buf_1]
set order_file [open [file join $::env(RESULTS_DIR) scan_chains_stitched.txt] w]
puts $order_file "# Scan chains of forestay_pim as stitched after global placement by flow/forestay_pim/scan_stitch.tcl"
puts $order_file "# chain position instance (position 0 is next to scan_in)"
dict for {chain flops} $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan: no scan_in\[$chain\] or scan_out\[$chain\] port"
    }
    if {[llength [[$scan_in getNet] getITerms]]} {
        error "scan: scan_in\[$chain\] already has loads"
    }

    # Buffer the chain input
    set input [odb::dbInst_create $block $buffer "scan_in_buffer_$chain"]
    place_by_pin $input $scan_in
    [$input findITerm A] connect [$scan_in getNet]
    set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$input findITerm X] connect $net

    # Link the flops
    set position 0
    foreach inst $flops {
        set data [$inst findITerm SCD]
        $data disconnect
        $data connect $net
        set net [[$inst findITerm Q] getNet]
        puts $order_file "$chain $position [$inst getName]"
        incr position
    }

    # Replace the tie cell with the output buffer
    set port_net [$scan_out getNet]
    foreach iterm [$port_net getITerms] {
        set tie [$iterm getInst]
        if {[[$tie getMaster] getName] ne "sg13g2_tielo"} {
            error "scan: scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
        }
        odb::dbInst_destroy $tie
    }
    set output [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    place_by_pin $output $scan_out
    [$output findITerm A] connect $net
    [$output findITerm X] connect $port_net
    puts "scan: chain $chain from scan_in\[$chain\] to scan_out\[$chain\], $position flops"
}
close $order_file

# Move the south port buffers beside their pins
# The placer leaves each port buffer near its logic, which for the partitions'
# chain ports can be 4 mm from the pin, and the port's own wire then breaks the
# slew limit. Beside the pin the buffer drives a short wire, and the repair that
# follows buffers the long net behind it.
set moved 0
set die_bottom [[$block getDieArea] yMin]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [[[lindex [$bterm getBPins] 0] getBBox] yMin] != $die_bottom} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            place_by_pin $inst $bterm
            incr moved
        }
    }
}
puts "scan: $moved buffers of south ports moved beside their pins"
