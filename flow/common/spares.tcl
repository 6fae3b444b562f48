# Spare cell groups

# Cells of one group, in the order they are laid out
# A group holds one small change: a register with its enable and next-state
# logic, a read-data bit or a compare bit. Its tie cells follow these.
set ::spare_cells {
    sdfrbp_1 2 nand2_1 4 nor2_1 4 inv_2 2 and2_1 2 or2_1 2 xor2_1 2 mux2_1 2
    a21oi_1 2 o21ai_1 2 buf_2 2 xnor2_1 1
}

# Loads of one tie cell
# The kit's Liberty limits every net to a fanout of 8, tie nets included, so a
# group takes one tie cell for each eight inputs that it ties.
set ::spare_tie_fanout 8

# Largest distance allowed from a logic cell to its nearest group, in um
# A later change drives a new net from a spare gate over Metal2 to Metal4, and
# 250 um is the longest such wire that the register bank's slack absorbs. The
# grids are laid out to 240 um so that legalization can move a group's centre
# by up to 10 um.
set ::spare_reach 250.0
set ::spare_grid_reach 240.0

# Row runs of the block
# Rows with the same west and east ends that follow each other without a gap
# form a run. Each run is {x_min y_min x_max y_max} in um.
proc row_runs {} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set spans {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend spans "[$box xMin] [$box xMax]" [list [$box yMin] [$box yMax]]
    }
    set runs {}
    dict for {span rows} $spans {
        lassign $span x_min x_max
        set rows [lsort -integer -index 0 $rows]
        lassign [lindex $rows 0] y_min y_max
        foreach row [lrange $rows 1 end] {
            lassign $row bottom top
            if {$bottom > $y_max} {
                lappend runs [lmap value [list $x_min $y_min $x_max $y_max] {expr {$value / $dbu}}]
                set y_min $bottom
            }
            set y_max [expr {max($y_max, $top)}]
        }
        lappend runs [lmap value [list $x_min $y_min $x_max $y_max] {expr {$value / $dbu}}]
    }
    return $runs
}

# Centres of an even grid of columns x rows over a box
proc grid_centres {box columns rows} {
    lassign $box x_min y_min x_max y_max
    set centres {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend centres [list [expr {$x_min + ($x_max - $x_min) * ($column + 0.5) / $columns}] \
                [expr {$y_min + ($y_max - $y_min) * ($row + 0.5) / $rows}]]
        }
    }
    return $centres
}

# Check that a grid reaches every point of its box
# The farthest point of an even grid's box lies half a pitch from a centre in
# both directions.
proc check_grid_reach {name box columns rows} {
    lassign $box x_min y_min x_max y_max
    set reach [expr {($x_max - $x_min) / $columns / 2.0 + ($y_max - $y_min) / $rows / 2.0}]
    puts [format "spares: %s, %d x %d groups over %.2f x %.2f um, every point within %.1f um" \
        $name $columns $rows [expr {$x_max - $x_min}] [expr {$y_max - $y_min}] $reach]
    if {$reach > $::spare_grid_reach} {
        error [format "spares: the %s grid leaves points %.1f um from a group, over %.1f um" \
            $name $reach $::spare_grid_reach]
    }
}

# Rows needed along a narrow run so that its edges stay within reach
proc rows_for_reach {box} {
    lassign $box x_min y_min x_max y_max
    set along [expr {$::spare_grid_reach - ($x_max - $x_min) / 2.0}]
    return [expr {int(ceil(($y_max - $y_min) / (2.0 * $along)))}]
}

# Cells of a group, with or without its flops, ties included
# Returns a list of cell and count pairs in the order they are laid out.
proc spare_group_cells {with_flops} {
    set db [ord::get_db]
    set cells {}
    set low 0
    set high 0
    foreach {cell count} $::spare_cells {
        set master [$db findMaster sg13g2_$cell]
        if {$master eq "NULL"} {
            error "spares: no master sg13g2_$cell"
        }
        set flop [expr {[$master findMTerm CLK] ne "NULL"}]
        if {$flop && !$with_flops} continue
        lappend cells $cell $count
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
            set pin [$mterm getName]
            if {$flop && $pin eq "CLK"} continue
            if {$flop && $pin eq "RESET_B"} {
                incr high $count
            } else {
                incr low $count
            }
        }
    }
    set fanout $::spare_tie_fanout
    foreach {cell loads} [list tielo $low tiehi $high] {
        if {$loads} {
            lappend cells $cell [expr {($loads + $fanout - 1) / $fanout}]
        }
    }
    return $cells
}

# Create one group around a centre
# The cells are laid out side by side in three rows around the centre, and the
# detailed placer then legalizes them with their neighbours. Every input is
# tied to the group's own tie cells: the flops' reset high, all else low. Every
# output is left unconnected. The flops are sinks of their clock's tree. A
# group whose clock is none has no flops.
proc create_spare_group {group centre clock} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set with_flops [expr {$clock ne "none"}]
    if {$with_flops} {
        set clock_port [$block findBTerm $clock]
        if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
            error "spares: no $clock port net for group $group"
        }
    }

    # Create the gates and flops
    set insts {}
    foreach {cell count} [spare_group_cells $with_flops] {
        if {$cell in {tielo tiehi}} continue
        set master [$db findMaster sg13g2_$cell]
        for {set copy 0} {$copy < $count} {incr copy} {
            set name "spare_g${group}_${copy}_$cell"
            if {[$block findInst $name] ne "NULL"} {
                error "spares: $name exists already"
            }
            lappend insts [odb::dbInst_create $block $master $name]
        }
    }

    # Sort the inputs by the level that ties them
    set low {}
    set high {}
    foreach inst $insts {
        set flop [string match *_sdfrbp_1 [$inst getName]]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {$flop && $pin eq "CLK"} {
                $iterm connect [$clock_port getNet]
            } elseif {$flop && $pin eq "RESET_B"} {
                lappend high $iterm
            } else {
                lappend low $iterm
            }
        }
    }

    # Tie them, eight to a tie cell
    # Tie nets are named after their cell, spare_g3_low_0 for spare_g3_0_tielo.
    foreach {cell pin level} {tielo L_LO low tiehi L_HI high} {
        set loads [set $level]
        set master [$db findMaster sg13g2_$cell]
        for {set copy 0} {$copy * $::spare_tie_fanout < [llength $loads]} {incr copy} {
            set tie [odb::dbInst_create $block $master "spare_g${group}_${copy}_$cell"]
            set net [odb::dbNet_create $block "spare_g${group}_${level}_$copy"]
            [$tie findITerm $pin] connect $net
            set first [expr {$copy * $::spare_tie_fanout}]
            foreach iterm [lrange $loads $first [expr {$first + $::spare_tie_fanout - 1}]] {
                $iterm connect $net
            }
            lappend insts $tie
        }
    }

    # Lay the cells out in three rows around the centre
    lassign $centre x y
    set total 0
    foreach inst $insts {
        incr total [[$inst getMaster] getWidth]
    }
    set line_width [expr {$total / 3}]
    set left [expr {round($x * $dbu) - $line_width / 2}]
    set left [expr {$left - $left % $site_width}]
    set bottom [expr {round($y * $dbu) - $row_height * 3 / 2}]
    set cursor $left
    set line 0
    foreach inst $insts {
        set width [[$inst getMaster] getWidth]
        if {$cursor + $width > $left + $line_width + $site_width * 8} {
            set cursor $left
            incr line
        }
        $inst setLocation $cursor [expr {$bottom + $line * $row_height}]
        $inst setPlacementStatus PLACED
        incr cursor $width
    }
    puts [format "spares: group %d of %d cells at %.2f %.2f um on %s" $group [llength $insts] $x $y $clock]
}

# Connect the supplies, then hold the gates and tie nets
# The gates, ties and tie nets are dont_touch so that no repair sizes,
# buffers or removes them. The flops stay free of it, because the tree builder
# stops on a dont_touch sink. global_connect passes over dont_touch cells, so
# the supplies come first.
proc finish_spares {} {
    global_connect
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] && ![string match *_sdfrbp_1 [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [$block getNets] {
        if {[regexp {^spare_g\d+_(low|high)_\d+$} [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
}
