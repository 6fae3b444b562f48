# Canceller pin order

set database build/forestay_pim/results/ihp-sg13g2/forestay_pim/base/6_final.odb
if {[info exists ::env(PIN_ORDER_ODB)]} {
    set database $::env(PIN_ORDER_ODB)
}
set output doc/canceller_pins.rst
if {[info exists ::env(PIN_ORDER_OUT)]} {
    set output $::env(PIN_ORDER_OUT)
}

# Read the routed top
if {![file isfile $database]} {
    puts "pin-order: FAIL, no database $database (make top-final writes it)"
    exit 1
}
puts "pin-order: reading $database"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "forestay_pim"} {
    puts "pin-order: FAIL, $database holds no forestay_pim block"
    exit 1
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set east [$die xMax]
set digest [lindex [exec sha256sum $database] 0]

proc microns {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

# List the canceller's ports with their directions
# The pass-through of each branch and the result link, as the interface
# specification names them, most significant bit first.
set expected {}
for {set branch 0} {$branch < 4} {incr branch} {
    foreach part {i q} {
        for {set bit 15} {$bit >= 0} {incr bit -1} {
            dict set expected "pt${branch}_${part}\[$bit\]" OUTPUT
        }
    }
    dict set expected pt${branch}_valid OUTPUT
}
dict set expected res_valid OUTPUT
dict set expected res_ready INPUT
for {set bit 63} {$bit >= 0} {incr bit -1} {
    dict set expected "res_data\[$bit\]" OUTPUT
}
puts "pin-order: [dict size $expected] canceller ports expected"

# Find each port's pin and hold it to the east edge
set faults {}
set rows {}
dict for {name direction} $expected {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        lappend faults "$name is missing"
        continue
    }
    if {[$bterm getIoType] ne $direction} {
        lappend faults "$name is [$bterm getIoType], expected $direction"
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        lappend faults "$name has [llength $pins] pins, expected one"
        continue
    }
    set boxes [[lindex $pins 0] getBoxes]
    if {[llength $boxes] != 1} {
        lappend faults "$name has [llength $boxes] pin shapes, expected one"
        continue
    }
    set box [lindex $boxes 0]
    if {[$box xMax] != $east || [$box yMin] < [$die yMin] || [$box yMax] > [$die yMax]} {
        lappend faults "$name is not on the east edge, its pin spans x [microns [$box xMin]] to [microns [$box xMax]] um,\
            y [microns [$box yMin]] to [microns [$box yMax]] um"
        continue
    }
    lappend rows [list $name [string tolower [string range $direction 0 end-3]] \
        [[$box getTechLayer] getName] [expr {([$box yMin] + [$box yMax]) / 2.0}] \
        [$box xMax] [$box getDY] [$box getDX] [$box yMin] [$box yMax]]
}

# Refuse bits that the interface does not have
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(pt[0-9]+_|res_)} $name] && ![dict exists $expected $name]} {
        lappend faults "$name is not a port of the interface"
    }
}

# Sort north to south and refuse overlapping pins
set rows [lsort -real -decreasing -index 3 $rows]
for {set index 1} {$index < [llength $rows]} {incr index} {
    set north [lindex $rows [expr {$index - 1}]]
    set south [lindex $rows $index]
    if {[lindex $south 8] > [lindex $north 7] && [lindex $south 2] eq [lindex $north 2]} {
        lappend faults "[lindex $south 0] overlaps [lindex $north 0]"
    }
}
if {[llength $faults]} {
    foreach fault $faults {
        puts "pin-order: $fault"
    }
    puts "pin-order: FAIL, [llength $faults] faults in the canceller ports"
    exit 1
}
puts "pin-order: [llength $rows] canceller ports on the east edge at x [microns $east] um"

# Group the pins by branch and link
set groups {}
foreach row $rows {
    if {[regexp {^pt([0-9]+)_} [lindex $row 0] -> branch]} {
        dict lappend groups "pass-through $branch" $row
    } else {
        dict lappend groups "result link" $row
    }
}
set group_lines {}
set summary {}
dict for {group members} $groups {
    set centres [lmap row $members {lindex $row 3}]
    set pitches {}
    for {set index 1} {$index < [llength $centres]} {incr index} {
        lappend pitches [microns [expr {[lindex $centres $index-1] - [lindex $centres $index]}]]
    }
    set north [microns [lindex $centres 0]]
    set south [microns [lindex $centres end]]
    lappend group_lines [list $group [llength $members] $north $south \
        [join [lsort -unique [lmap row $members {lindex $row 2}]] ", "] [join [lsort -unique -real $pitches] ", "]]
    lappend summary "$group y $north to $south um"
}
set layers [lsort -unique [lmap row $rows {lindex $row 2}]]

# List the other signal ports on the edge
set others {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [dict exists $expected [$bterm getName]]} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box xMax] != $east} continue
            lappend others [list [$bterm getName] [string tolower [string range [$bterm getIoType] 0 end-3]] \
                [[$box getTechLayer] getName] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        }
    }
}
set others [lsort -real -decreasing -index 3 $others]

# Write a simple table
# Each column is as wide as its widest cell, and the border lines repeat the
# column widths.
proc table {header lines} {
    set widths {}
    foreach cell $header {
        lappend widths [string length $cell]
    }
    foreach line $lines {
        set index 0
        foreach cell $line {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set border [join [lmap width $widths {string repeat = $width}] "  "]
    set text "$border\n"
    foreach line [concat [list $header] [list {}] $lines] {
        if {$line eq {}} {
            append text "$border\n"
            continue
        }
        set cells {}
        set index 0
        foreach cell $line {
            lappend cells [format "%-*s" [lindex $widths $index] $cell]
            incr index
        }
        append text [string trimright [join $cells "  "]] "\n"
    }
    append text "$border\n"
    return $text
}

set pin_lines {}
set order 0
foreach row $rows {
    lassign $row name direction layer centre edge width depth
    incr order
    set pitch ""
    if {$order < [llength $rows]} {
        set pitch [microns [expr {$centre - [lindex $rows $order 3]}]]
    }
    lappend pin_lines [list $order $name $direction $layer [microns $centre] [microns $edge] \
        [microns $width] [microns $depth] $pitch]
}
set other_lines [lmap row $others {
    lassign $row name direction layer centre
    list $name $direction $layer [microns $centre]
}]

# Fill a paragraph to 76 characters
proc wrap {text} {
    set lines {}
    set line ""
    foreach word [regexp -all -inline {\S+} $text] {
        if {$line ne "" && [string length "$line $word"] > 76} {
            lappend lines $line
            set line $word
        } elseif {$line eq ""} {
            set line $word
        } else {
            append line " " $word
        }
    }
    lappend lines $line
    return [join $lines "\n"]
}

set file [open $output w]
puts $file ".. Generated by scripts/handoff/pin_order.tcl (make pin-order), do not edit."
puts $file ".. Database: $database"
puts $file ".. sha256: $digest"
puts $file ""
puts $file "Forestay-PIM canceller pin order"
puts $file "================================"
puts $file ""
puts $file [wrap "Every port that the canceller meets leaves the block on its east edge,\
    at x [microns $east] um, on [join $layers { and }]. The tables give the pins from north to south.\
    The position y is the pin centre in um above the block's south edge, the width is the pin's extent\
    along the edge and the depth its extent into the block. The pitch is the distance to the next pin\
    of the table."]
puts $file ""
puts $file [wrap "The block is [microns [$die dx]] um wide and [microns [$die dy]] um tall. The figures\
    are read from the routed top, ``$database`` (sha256 ``[string range $digest 0 15]``)."]
puts $file ""
puts $file "Groups"
puts $file "------"
puts $file ""
puts -nonewline $file [table {group ports {north y (um)} {south y (um)} layer {pitch (um)}} $group_lines]
puts $file ""
puts $file "Pins"
puts $file "----"
puts $file ""
puts -nonewline $file [table {order port dir layer {y (um)} {x (um)} {width (um)} {depth (um)} {pitch (um)}} $pin_lines]
if {[llength $other_lines]} {
    puts $file ""
    puts $file "Other ports on the east edge"
    puts $file "----------------------------"
    puts $file ""
    puts $file [wrap "These ports share the east edge but are not part of the canceller's\
        interface. You must keep your wires clear of their pins."]
    puts $file ""
    puts -nonewline $file [table {port dir layer {y (um)}} $other_lines]
}
close $file
puts "pin-order: wrote $output"
puts "pin-order: [llength $rows] ports on [join $layers {, }] at x [microns $east] um; [join $summary {; }]"
