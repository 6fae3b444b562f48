# TopMetal2 channel straps

# Remove the narrow TopMetal2 straps that pdngen adds in the south margin
# The core grid's TopMetal1 straps stop at the partitions' keep-out, which
# leaves short pieces in the south margin. pdngen joins them with TopMetal2
# straps that are narrower than the core grid's and lie 4.78 um from its first
# strap, under the kit's TM2.bR spacing. The pieces stay on the grid through
# the Metal1 rails, which the full-height straps in the margins feed, so the
# narrow straps, their vias and their pin shapes are removed.
set block [ord::get_db_block]
set widest 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
            set widest [expr {max($widest, min([$box getDX], [$box getDY]))}]
        }
    }
}
set removed 0
set trimmed {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        set areas {}
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
            if {min([$box getDX], [$box getDY]) < $widest} {
                lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                lappend trimmed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                odb::dbSBox_destroy $box
                incr removed
            }
        }
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set top [[[$box getTechVia] getTopLayer] getName]
            } else {
                set top [[$via getTopLayer] getName]
            }
            if {$top ne "TopMetal2"} continue
            foreach area $areas {
                lassign $area x0 y0 x1 y1
                if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
                    odb::dbSBox_destroy $box
                    break
                }
            }
        }
    }
}

# Remove the same straps from the supply pins
# The core grid's TopMetal2 straps are also the block's supply pins.
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "TopMetal2"} continue
                set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {$shape in $trimmed} {
                    odb::dbBox_destroy $box
                }
            }
        }
    }
}
puts [format "pdn: %d TopMetal2 straps narrower than %.2f um removed" $removed [expr {$widest / double([$block getDbUnitsPerMicron])}]]
