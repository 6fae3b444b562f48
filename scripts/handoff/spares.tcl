# Spare cell list of one level

source flow/common/spares.tcl
set design $::env(DESIGN_NAME)
set odb $::env(RESULTS_DIR)/6_final.odb
if {[info exists ::env(SPARES_ODB)]} {
    set odb $::env(SPARES_ODB)
}

proc fail {message} {
    puts "handoff: FAIL, $message"
    exit 1
}

# Read the routed database
if {![file isfile $odb]} {
    fail "the routed database is missing: $odb"
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "handoff: $design spare list from $odb"

# Cells of a group, with its flops and without them
set full_cells [spare_group_cells 1]
set bare_cells [spare_group_cells 0]

# Sort the spare instances into groups
# A name that does not parse as spare_g<group>_<copy>_<cell> for a cell of the
# group is refused, so that no spare_* instance is left out of the list.
set counts [dict create {*}$full_cells]
set groups {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^spare_g(0|[1-9]\d*)_(0|[1-9]\d*)_(\w+)$} $name -> group copy cell]
        || ![dict exists $counts $cell] || $copy >= [dict get $counts $cell]} {
        fail "$name ($master) is named as a spare but is no cell of a group"
    }
    if {$master ne "sg13g2_$cell"} {
        fail "$name is a $master, not a sg13g2_$cell"
    }
    if {![$inst isPlaced]} {
        fail "$name is not placed"
    }
    dict set groups $group $name $inst
}
if {![dict size $groups]} {
    fail "$odb holds no spare cell"
}

# Find the east edge of the partitions
# At the top, the groups east of every partition stand in the channel and
# have no flops. Every other group has them.
set stack_east ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pim_branch"} {
        set east [[$inst getBBox] xMax]
        if {$stack_east eq "" || $east > $stack_east} {
            set stack_east $east
        }
    }
}

# Check that the groups run from 0 and each holds its cells
set group_count [dict size $groups]
set group_cells {}
set bare_groups {}
for {set group 0} {$group < $group_count} {incr group} {
    if {![dict exists $groups $group]} {
        fail "group $group has no cell, though $group_count groups should be numbered from 0"
    }
    set west [lindex [lsort -integer [lmap inst [dict values [dict get $groups $group]] {[$inst getBBox] xMin}]] 0]
    if {$stack_east ne "" && $west >= $stack_east} {
        dict set group_cells $group $bare_cells
        lappend bare_groups $group
    } else {
        dict set group_cells $group $full_cells
    }
    set size 0
    foreach {cell count} [dict get $group_cells $group] {
        incr size $count
        for {set copy 0} {$copy < $count} {incr copy} {
            if {![dict exists $groups $group spare_g${group}_${copy}_$cell]} {
                fail "group $group lacks spare_g${group}_${copy}_$cell"
            }
        }
    }
    if {[dict size [dict get $groups $group]] != $size} {
        fail "group $group holds [dict size [dict get $groups $group]] cells, not $size"
    }
}
set full_size [tcl::mathop::+ {*}[dict values [dict create {*}$full_cells]]]
set bare_size [tcl::mathop::+ {*}[dict values [dict create {*}$bare_cells]]]
puts "handoff: [expr {$group_count - [llength $bare_groups]}] groups of $full_size cells and [llength $bare_groups] channel groups of $bare_size cells without flops"

# Trace a clock pin back to its port
# Walks from the pin's net to the driver of each net in turn, through buffers,
# inverters and the delay cells of the top's clock balance alone. Returns
# {port cells}. A pin on the port's net itself is off the tree, and an odd
# number of inverters would clock it on the other edge.
proc trace_clock {iterm} {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    set cells 0
    set inverters 0
    while 1 {
        if {$net eq "NULL"} {
            fail "$pin leads back to an unconnected pin after $cells tree cells"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "INPUT"} continue
            set port [$bterm getName]
            if {$port ni {clk hclk}} {
                fail "$pin leads back to port $port, not clk or hclk"
            }
            if {$cells == 0} {
                fail "$pin is on the $port port's own net, off the clock tree"
            }
            if {$inverters % 2} {
                fail "$pin leads back to $port through $inverters inverters"
            }
            return [list $port $cells]
        }
        set drivers [lmap candidate [$net getITerms] {
            if {![$candidate isOutputSignal]} continue
            set candidate
        }]
        if {[llength $drivers] != 1} {
            fail "$pin leads back to [$net getName], which has [llength $drivers] drivers"
        }
        set inst [[lindex $drivers 0] getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|dlygate4sd\d)_\d+$} $master -> kind]} {
            fail "$pin leads back to [$inst getName] ($master), neither a buffer, an inverter nor a delay cell"
        }
        incr cells
        if {$kind eq "inv"} {
            incr inverters
        }
        if {$cells > 64} {
            fail "$pin leads back through more than 64 cells"
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Trace each flop's clock
# Both flops of a group share one clock, so that a change made from the group
# adds no crossing.
set clocks {}
set depths {}
dict for {group members} $groups {
    set group_clocks {}
    dict for {name inst} $members {
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} continue
        lassign [trace_clock $iterm] port cells
        dict set clocks $name $port
        dict lappend depths $port $cells
        dict lappend group_clocks $port $name
    }
    if {[dict size $group_clocks] > 1} {
        set found [lmap port [lsort [dict keys $group_clocks]] {
            string cat [join [dict get $group_clocks $port] {, }] " on $port"
        }]
        fail "group $group has flops on more than one clock: [join $found { and }]"
    }
}
dict for {port cells} $depths {
    set cells [lsort -integer $cells]
    puts "handoff: [llength $cells] spare flops on the $port tree, [lindex $cells 0] to [lindex $cells end] tree cells from the port"
}

# Check the number of hclk groups
# A level with an hclk port clocks the two band groups nearest the AHB slave by
# hclk, and every other group by clk.
set hclk_groups [lsort -integer -unique [lmap {name port} $clocks {
    if {$port ne "hclk"} continue
    regsub {^spare_g(\d+)_.*} $name {\1}
}]]
set expected [expr {[$block findBTerm hclk] eq "NULL" ? 0 : 2}]
if {[llength $hclk_groups] != $expected} {
    fail "expected $expected groups on hclk, found [llength $hclk_groups] ([join $hclk_groups {, }])"
}

# Write the list
# Rows run by group and then in the group's cell order. The place is the
# lower-left corner of the placed cell, as in DEF.
set orientations {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}
set hash [lindex [exec sha256sum $odb] 0]
set path [file join $::env(HANDOFF_DIR) ${design}_spares.txt]
set file [open $path w]
puts $file "# $design spare cells, generated by scripts/handoff/spares.tcl from $odb (sha256 $hash)"
puts $file "# The place (x_um, y_um) is the lower-left corner of the placed cell from the level's origin, and the orientation is DEF's."
puts $file "# The clock is the port that a flop's CLK leads back to through the clock tree. A gate or tie has none (-)."
set partitions [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pim_branch"} continue
    $inst getName
}]
if {[llength $partitions]} {
    puts $file "# The partitions [join [lsort $partitions] {, }] each hold the spares of pim_branch_spares.txt at their own placement."
}
puts $file "# instance cell x_um y_um orientation group clock"
set rows 0
for {set group 0} {$group < $group_count} {incr group} {
    foreach {cell count} [dict get $group_cells $group] {
        for {set copy 0} {$copy < $count} {incr copy} {
            set name spare_g${group}_${copy}_$cell
            set inst [dict get $groups $group $name]
            set box [$inst getBBox]
            set clock [expr {[dict exists $clocks $name] ? [dict get $clocks $name] : "-"}]
            puts $file [format "%-22s %-16s %10.3f %10.3f %-2s %3d %s" $name [[$inst getMaster] getName] \
                [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [dict get $orientations [$inst getOrient]] $group $clock]
            incr rows
        }
    }
}
close $file
puts "handoff: wrote $path, $rows spare cells"

# Read the list back and check it against the database
set file [open $path]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set listed {}
foreach line $lines {
    if {[string match "#*" $line]} continue
    if {![regexp {^(\S+) +(\S+) +(-?[0-9.]+) +(-?[0-9.]+) +(\S+) +(\d+) +(\S+)$} $line \
            -> name cell x y orientation group clock]} {
        fail "$path has an unparsed line: $line"
    }
    if {[dict exists $listed $name]} {
        fail "$path lists $name twice"
    }
    dict set listed $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "$path lists $name, which the database lacks"
    }
    set box [$inst getBBox]
    set expected_clock [expr {[dict exists $clocks $name] ? [dict get $clocks $name] : "-"}]
    if {$cell ne [[$inst getMaster] getName] || round($x * $dbu) != [$box xMin] || round($y * $dbu) != [$box yMin]
        || $orientation ne [dict get $orientations [$inst getOrient]]
        || ![dict exists $groups $group $name] || $clock ne $expected_clock} {
        fail "$path disagrees with the database on $name: $line"
    }
}
dict for {group members} $groups {
    foreach name [dict keys $members] {
        if {![dict exists $listed $name]} {
            fail "$path leaves out $name"
        }
    }
}
puts "handoff: $path lists each of the [dict size $listed] spare instances once, as placed and clocked"
