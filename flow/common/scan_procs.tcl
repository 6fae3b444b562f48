# Scan chain procedures

# Collect the scan flops with their centres
# Each entry is {inst x y} in database units, in the block's instance order.
# Spare flops (spare_*) stay off the chains, and are counted apart.
proc scan_flops {} {
    set flops {}
    set spares 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            incr spares
            continue
        }
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    puts "scan: [llength $flops] scan flops, $spares spare cells left out"
    return $flops
}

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

# Cut flops into horizontal bands of equal count, one for each chain
# The southern band takes the first chain. Each chain runs west through the
# lower half of its band and back east through the upper half, so that both
# of its ends lie at the east end.
proc band_chains {flops count} {
    if {[llength $flops] < $count} {
        error "scan: [llength $flops] scan flops, too few for $count chains"
    }
    set flops [lsort -integer -index 2 $flops]
    set total [llength $flops]
    set chains {}
    set first 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set length [expr {$total / $count + ($chain < $total % $count)}]
        set band [lrange $flops $first [expr {$first + $length - 1}]]
        set half [expr {$length / 2}]
        lappend chains [concat [snake [lrange $band 0 [expr {$half - 1}]] 1] [snake [lrange $band $half end] 0]]
        incr first $length
    }
    return $chains
}

# Place a new cell inside the core beside a port's pin
# The cell goes inset um in from the core edge that faces the pin, level with
# the pin's centre. The detailed placer moves it onto a row.
proc place_by_pin {inst bterm inset} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set inset [expr {round($inset * [$block getDbUnitsPerMicron])}]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMax] >= [$die xMax]} {
        set x [expr {[$core xMax] - $inset}]
    } elseif {[$box xMin] <= [$die xMin]} {
        set x [expr {[$core xMin] + $inset}]
    } elseif {[$box yMin] <= [$die yMin]} {
        set y [expr {[$core yMin] + $inset}]
    } elseif {[$box yMax] >= [$die yMax]} {
        set y [expr {[$core yMax] - $inset}]
    } else {
        error "scan: pin of [$bterm getName] is not on the die edge"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Stitch chains and write their order
# chains maps each chain's index to its flops, scan_in first. scan_in[k] enters
# through a buffer at its pin, each flop's SCD takes the previous flop's Q, and
# the last Q leaves through a buffer that replaces the RTL's tie cell on
# scan_out[k]. The order file begins with the title line given.
proc stitch_chains {chains inset title} {
    set block [ord::get_db_block]
    set buffer [[ord::get_db] findMaster sg13g2_buf_1]
    set order_file [open [file join $::env(RESULTS_DIR) scan_chains_stitched.txt] w]
    puts $order_file "# $title"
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
        place_by_pin $input $scan_in $inset
        [$input findITerm A] connect [$scan_in getNet]
        set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
        [$input findITerm X] connect $net

        # Link the flops
        # A flop whose logic reads only Q_N gets a new net on Q for the link.
        set position 0
        foreach inst $flops {
            set data [$inst findITerm SCD]
            $data disconnect
            $data connect $net
            set output [$inst findITerm Q]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_link_${chain}_$position"]
                $output connect $net
            }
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
        place_by_pin $output $scan_out $inset
        [$output findITerm A] connect $net
        [$output findITerm X] connect $port_net
        puts "scan: chain $chain from scan_in\[$chain\] to scan_out\[$chain\], $position flops"
    }
    close $order_file
}
