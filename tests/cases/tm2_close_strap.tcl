# Top floorplan with a narrow TopMetal2 strap beside a wide one

# Read the top's floorplan with its power grid
read_db build/forestay_pim/results/ihp-sg13g2/forestay_pim/base/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer TopMetal2]

# Find the widest TopMetal2 strap of VDD
set widest {}
set width 0
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
        set size [expr {min([$box getDX], [$box getDY])}]
        if {$size > $width} {
            set width $size
            set widest $box
        }
    }
}
if {$widest eq ""} {
    error "tm2_close_strap: VDD has no TopMetal2 strap"
}

# Add a 2 um VSS strap 4 um beside it over 100 um
set x0 [$widest xMin]
set y0 [$widest yMin]
set x1 [$widest xMax]
set y1 [$widest yMax]
set gap [expr {round(4.0 * $dbu)}]
set narrow [expr {round(2.0 * $dbu)}]
set length [expr {round(100.0 * $dbu)}]
set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
if {$y1 - $y0 > $x1 - $x0} {
    odb::dbSBox_create $swire $layer [expr {$x1 + $gap}] $y0 [expr {$x1 + $gap + $narrow}] [expr {$y0 + $length}] STRIPE
} else {
    odb::dbSBox_create $swire $layer $x0 [expr {$y1 + $gap}] [expr {$x0 + $length}] [expr {$y1 + $gap + $narrow}] STRIPE
}
puts "tm2_close_strap: added a 2 um strap 4 um from a [expr {double($width) / $dbu}] um strap"

# Run the check on the changed grid
source flow/forestay_pim/tm2_spacing.tcl
