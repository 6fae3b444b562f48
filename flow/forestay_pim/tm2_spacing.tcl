# TopMetal2 spacing check

# Collect the TopMetal2 shapes of the supply nets
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set shapes {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
            lappend shapes [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# Check each pair of lines that run side by side where one of them is wide
# Lines must keep 5 um apart where one of them is wider than 2.5 um and they
# run side by side for over 50 um (the kit's TM2.bR), which the flow's router
# rules do not cover.
set wide [expr {round(2.5 * $dbu)}]
set space [expr {round(5.0 * $dbu)}]
set run [expr {round(50.0 * $dbu)}]
set violations 0
set count [llength $shapes]
for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $shapes $i] net_a ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $shapes $j] net_b bx0 by0 bx1 by1
        if {min($ax1 - $ax0, $ay1 - $ay0) <= $wide && min($bx1 - $bx0, $by1 - $by0) <= $wide} continue
        set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
        if {$overlap_x > $run && $overlap_y < 0 && -$overlap_y < $space} {
            set gap [expr {-$overlap_y}]
        } elseif {$overlap_y > $run && $overlap_x < 0 && -$overlap_x < $space} {
            set gap [expr {-$overlap_x}]
        } else {
            continue
        }
        incr violations
        puts [format "tm2: %s and %s %.2f um apart at (%.2f %.2f)" $net_a $net_b \
            [expr {$gap / double($dbu)}] [expr {$ax0 / double($dbu)}] [expr {$ay0 / double($dbu)}]]
    }
}
if {$violations > 0} {
    error "tm2: $violations pairs of TopMetal2 lines closer than 5 um beside a wide one"
}
puts "tm2: $count TopMetal2 shapes, none closer than 5 um beside a wide one"
