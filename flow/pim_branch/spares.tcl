# Spare groups of pim_branch

source flow/common/spares.tcl
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]

# Find the band and the south-east corner by their rows
# The band's rows span the core between the macro rows. The rows beside the
# accumulator, which is shorter than the arrays, continue the band to the
# north in its eastern third, and the corner's rows continue it to the south.
set band {}
foreach run [row_runs] {
    lassign $run x_min y_min x_max y_max
    if {abs($x_min - $core_left) < 0.01 && abs($x_max - $core_right) < 0.01} {
        lappend band $run
    }
}
if {[llength $band] != 1} {
    error "spares: [llength $band] row runs span the core, expected the band alone"
}
lassign [lindex $band 0] band_left band_bottom band_right band_top
set band_north $band_top
set corner {}
foreach run [row_runs] {
    lassign $run x_min y_min x_max y_max
    if {abs($y_min - $band_top) < 0.01} {
        set band_north [expr {max($band_north, $y_max)}]
    } elseif {abs($y_max - $band_bottom) < 0.01} {
        lappend corner $run
    }
}
if {[llength $corner] != 1} {
    error "spares: [llength $corner] row runs below the band, expected the south-east corner alone"
}
set corner [lindex $corner 0]
puts [format "spares: band from %.2f to %.2f um, to %.2f um beside the accumulator" \
    $band_bottom $band_top $band_north]

# Lay the grids out
# Six columns by three rows over the band and two groups side by side in the
# corner keep every cell of both within reach.
set band_box [list $band_left $band_bottom $band_right $band_north]
check_grid_reach band $band_box 6 3
check_grid_reach corner $corner 2 1

# Create the groups, all clocked by clk
set group 0
foreach centre [concat [grid_centres $band_box 6 3] [grid_centres $corner 2 1]] {
    create_spare_group $group $centre clk
    incr group
}
finish_spares
puts "spares: $group groups"
