# Abstract of a hardened level

# Read the level's top supply layer from its sign-off limits
proc top_supply_layer {design} {
    set path signoff/$design.limits.toml
    set file [open $path]
    set table ""
    set layer ""
    foreach line [split [read $file] "\n"] {
        regexp {^\s*\[([^\]]+)\]\s*$} $line -> table
        if {$table eq "routing"} {
            regexp {^\s*top_supply_layer\s*=\s*"([^"]+)"} $line -> layer
        }
    }
    close $file
    if {$layer eq ""} {
        error "abstract: $path gives no \[routing\] top_supply_layer"
    }
    return $layer
}

# Write the abstract, with supply pins and antenna areas
# The supply pins are the grid's straps on the top supply layer, which the
# parent joins from the layer above, so any other layer in them is refused.
# write_abstract_lef leaves out the gate and diffusion areas, so the parent's
# antenna check would see no gate behind a pin. Each signal pin takes the sums
# over the cell pins on its net, as the cell LEFs give them.
proc write_level_abstract {path lefs supply_layer} {
    set block [ord::get_db_block]
    write_abstract_lef -bloat_occupied_layers $path

    # Check the supply pins
    foreach net {VDD VSS} {
        set bterm [$block findBTerm $net]
        if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
            error "abstract: no $net pins in the abstract"
        }
        set layers {}
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                dict incr layers [[$box getTechLayer] getName]
            }
        }
        if {[dict keys $layers] ne [list $supply_layer]} {
            error "abstract: $net has shapes on [join [dict keys $layers] {, }], expected $supply_layer alone"
        }
        puts "abstract: $net has [llength [$bterm getBPins]] pins, [dict get $layers $supply_layer] shapes on $supply_layer"
    }

    # Read the cells' antenna areas
    set cell_areas {}
    foreach lef $lefs {
        set file [open $lef]
        set pin ""
        foreach line [split [read $file] "\n"] {
            if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
                set pin ""
                continue
            }
            regexp {^\s*PIN\s+(\S+)} $line -> pin
            if {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([-+0-9.eE]+)} $line -> kind value]} {
                set key [list $macro $pin $kind]
                set known [expr {[dict exists $cell_areas $key] ? [dict get $cell_areas $key] : 0.0}]
                dict set cell_areas $key [expr {max($value, $known)}]
            }
        }
        close $file
    }

    # Sum them over each port's net
    set pin_lines {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} continue
        set sums {GATE 0.0 DIFF 0.0}
        foreach iterm [[$bterm getNet] getITerms] {
            foreach kind {GATE DIFF} {
                set key [list [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName] $kind]
                if {[dict exists $cell_areas $key]} {
                    dict set sums $kind [expr {[dict get $sums $kind] + [dict get $cell_areas $key]}]
                }
            }
        }
        set lines {}
        dict for {kind area} $sums {
            if {$area > 0} {
                lappend lines [format "    ANTENNA%sAREA %.4f ;" $kind $area]
            }
        }
        dict set pin_lines [$bterm getName] $lines
    }

    # Add them under each pin's direction
    set file [open $path]
    set text [read $file]
    close $file
    set output {}
    set pin ""
    foreach line [split $text "\n"] {
        lappend output $line
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
        if {[regexp {^\s*DIRECTION\s} $line] && [dict exists $pin_lines $pin]} {
            lappend output {*}[dict get $pin_lines $pin]
            dict unset pin_lines $pin
        }
    }
    set file [open $path w]
    puts -nonewline $file [join $output "\n"]
    close $file
    set missing {}
    dict for {name lines} $pin_lines {
        if {[llength $lines]} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        error "abstract: no LEF pin for [join $missing {, }]"
    }
    puts "abstract: wrote $path with antenna areas on the signal pins"
}
