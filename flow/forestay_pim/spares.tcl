# Spare groups of forestay_pim

source flow/common/spares.tcl
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Find the partitions' stack
set stack_left Inf
set stack_right -Inf
set stack_bottom Inf
set stack_top -Inf
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set stack_left [expr {min($stack_left, [$box xMin] / $dbu)}]
    set stack_right [expr {max($stack_right, [$box xMax] / $dbu)}]
    set stack_bottom [expr {min($stack_bottom, [$box yMin] / $dbu)}]
    set stack_top [expr {max($stack_top, [$box yMax] / $dbu)}]
}

# Sort the row runs into the band, the east channel and the margins
# The west and south margins hold only the stream and scan port buffers and
# their diodes, in rows too narrow for a spare flop, so they get no group.
set band {}
set channel {}
foreach run [row_runs] {
    lassign $run x_min y_min x_max y_max
    if {$y_min >= $stack_top} {
        lappend band $run
    } elseif {$x_min >= $stack_right} {
        lappend channel $run
    } elseif {$x_max <= $stack_left || $y_max <= $stack_bottom} {
        puts [format "spares: margin from (%.2f %.2f) to (%.2f %.2f) um left out" $x_min $y_min $x_max $y_max]
    } else {
        error "spares: row run $run is in no region"
    }
}
if {[llength $band] != 1 || [llength $channel] != 1} {
    error "spares: [llength $band] band and [llength $channel] channel row runs, expected one each"
}
set band [lindex $band 0]
set channel [lindex $channel 0]

# Lay the grids out
# Six columns by two rows cover the band. The channel takes one column, with
# as many groups along it as keep its rows' edges within reach.
set channel_groups [rows_for_reach $channel]
check_grid_reach band $band 6 2
check_grid_reach channel $channel 1 $channel_groups

# Find the AHB slave's centre
set count 0
set x_sum 0.0
set y_sum 0.0
foreach inst [$block getInsts] {
    if {![string match u_ahb_slave* [$inst getName]]} continue
    set box [$inst getBBox]
    set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    incr count
}
if {$count == 0} {
    error "spares: no cell of u_ahb_slave"
}
set ahb_x [expr {$x_sum / $count}]
set ahb_y [expr {$y_sum / $count}]
puts [format "spares: u_ahb_slave's %d cells centred at %.2f %.2f um" $count $ahb_x $ahb_y]

# Clock the two band groups nearest the AHB slave by hclk
# A change in the slave or the hclk half of the register crossing then finds
# flops in its own domain and adds no crossing.
set band_centres [grid_centres $band 6 2]
set distances {}
set index 0
foreach centre $band_centres {
    lassign $centre x y
    lappend distances [list $index [expr {abs($x - $ahb_x) + abs($y - $ahb_y)}]]
    incr index
}
set hclk_groups [lmap entry [lrange [lsort -real -index 1 $distances] 0 1] {lindex $entry 0}]

# Create the groups
set group 0
foreach centre $band_centres {
    create_spare_group $group $centre [expr {$group in $hclk_groups ? "hclk" : "clk"}]
    incr group
}
# Leave the channel's groups without flops
# The channel's rows reach 4.3 mm south of the band. With flops there, the
# tree of the band's registers had to reach them too, and its depth grew from
# 9 to 21 buffers and its latency from 2.6 to 3.2 ns to 4.3 to 9.3 ns. A
# register that a change needs goes in the band or in a partition, where the
# channel's repeaters lead.
foreach centre [grid_centres $channel 1 $channel_groups] {
    create_spare_group $group $centre none
    incr group
}
finish_spares
puts "spares: $group groups, [join $hclk_groups { and }] on hclk"
