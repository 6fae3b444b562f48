# Floorplan and scan check for pim_branch

# Load the flow's settings and the placed design
foreach name {BRANCH_VARS CHECK_ODB} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "floorplan: FAIL, $name does not name a file"
        exit 1
    }
}
# Only the settings in use are taken from the flow's variable dump, because some
# of the platform's values do not parse as Tcl.
set vars_file [open $::env(BRANCH_VARS)]
foreach line [split [read $vars_file] "\n"] {
    if {[regexp {^set env\((BRANCH_MACRO_SPACING|MAX_ROUTING_LAYER|RESULTS_DIR)\) "(.*)"$} $line -> name value]} {
        set ::env($name) $value
    }
}
close $vars_file
foreach name {BRANCH_MACRO_SPACING MAX_ROUTING_LAYER RESULTS_DIR} {
    if {![info exists ::env($name)]} {
        puts "floorplan: FAIL, $name is not in $::env(BRANCH_VARS)"
        exit 1
    }
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
lassign $::env(BRANCH_MACRO_SPACING) spacing_x spacing_y
set spacing_x [expr {round($spacing_x * $dbu)}]
set spacing_y [expr {round($spacing_y * $dbu)}]
set failures 0
puts "floorplan: checking $::env(CHECK_ODB)"

proc fail {message} {
    puts "floorplan: FAIL, $message"
    incr ::failures
}

# Count repeated failures of one kind and print the first
proc fail_each {kind item} {
    if {![dict exists $::repeated $kind]} {
        puts "floorplan: FAIL, $kind: $item"
        dict set ::repeated $kind 0
    }
    dict incr ::repeated $kind
    incr ::failures
}
set repeated {}
proc report_repeated {} {
    dict for {kind count} $::repeated {
        if {$count > 1} {
            puts "floorplan: FAIL, $kind: $count in all"
        }
    }
    set ::repeated {}
}

proc microns {value} {
    return [format %.2f [expr {$value / double($::dbu)}]]
}

# Utilization at floorplan
# The outline was sized for 53% with the synthesized cells, as scan flops, and the
# macros. The floorplan database holds exactly that netlist.
set floorplan_odb [file join $::env(RESULTS_DIR) 2_1_floorplan.odb]
if {![file exists $floorplan_odb]} {
    fail "$floorplan_odb is missing"
} else {
    set floorplan_db [odb::dbDatabase_create]
    odb::read_db $floorplan_db $floorplan_odb
    set floorplan_block [[$floorplan_db getChip] getBlock]
    set used 0.0
    foreach inst [$floorplan_block getInsts] {
        set master [$inst getMaster]
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    set floorplan_core [$floorplan_block getCoreArea]
    set utilization [expr {100.0 * $used / ([$floorplan_core dx] * double([$floorplan_core dy]))}]
    puts [format "floorplan: utilization at floorplan %.1f%%, target 53%%" $utilization]
    if {abs($utilization - 53.0) > 2.0} {
        fail [format "utilization at floorplan is %.1f%%, more than 2 points from 53%%" $utilization]
    }
}

# Macro rows and orientation
# North row, west to east: array A's halves and the accumulator, pins facing south.
# South row: array B's halves, mirrored so that their pins face north.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set rows {
    north R0 {*u_array_a*u_half0* *u_array_a*u_half1* *u_power_acc*}
    south MX {*u_array_b*u_half0* *u_array_b*u_half1*}
}
set placed_macros 0
foreach {row orientation patterns} $rows {
    set west [$core xMin]
    foreach pattern $patterns {
        set found {}
        foreach inst $macros {
            if {[string match $pattern [$inst getName]]} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            fail "[llength $found] macros match $pattern, expected one"
            continue
        }
        set inst [lindex $found 0]
        set name [$inst getName]
        set box [$inst getBBox]
        incr placed_macros
        if {[$inst getOrient] ne $orientation} {
            fail "$name is [$inst getOrient], expected $orientation"
        }
        if {$row eq "north" && abs([$core yMax] - $spacing_y - [$box yMax]) > 0.5 * $dbu} {
            fail "$name top at [microns [$box yMax]] um is not one spacing under the core"
        }
        if {$row eq "south" && [$box yMin] != [$core yMin] + $spacing_y} {
            fail "$name bottom at [microns [$box yMin]] um is not one spacing over the core"
        }
        if {[$box xMin] != $west + $spacing_x} {
            fail "$name starts at [microns [$box xMin]] um, expected [microns [expr {$west + $spacing_x}]] um"
        }
        set west [$box xMax]
    }
}
if {$placed_macros != [llength $macros]} {
    fail "the design holds [llength $macros] macros, the rows name $placed_macros"
}
puts "floorplan: macro rows and orientation checked"

# Keep-outs
# No row and no cell may come within one spacing of a macro.
set keepouts {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend keepouts [list [$inst getName] \
        [expr {[$box xMin] - $spacing_x}] [expr {[$box yMin] - $spacing_y}] \
        [expr {[$box xMax] + $spacing_x}] [expr {[$box yMax] + $spacing_y}]]
}
proc in_keepout {box} {
    foreach keepout $::keepouts {
        lassign $keepout name x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            return $name
        }
    }
    return ""
}
foreach row [$block getRows] {
    set macro [in_keepout [$row getBBox]]
    if {$macro ne ""} {
        fail_each "rows in a macro keep-out" "[$row getName] in that of $macro"
    }
}
report_repeated
# Cells are judged once legalized: global placement may still spread a few
# over a keep-out, and the detailed placer then moves them onto the rows.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set cells 0
set on_sites 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    incr cells
    if {([lindex [$inst getLocation] 0] - [$core xMin]) % $site_width == 0} {
        incr on_sites
    }
}
set legal [expr {$cells > 0 && $on_sites == $cells}]
set intruders 0
foreach inst [$block getInsts] {
    if {!$legal || [[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    if {[in_keepout [$inst getBBox]] ne ""} {
        incr intruders
    }
}
if {$intruders} {
    fail "$intruders cells lie in macro keep-outs"
}
if {$legal} {
    puts "floorplan: keep-outs checked, rows and cells"
} else {
    puts "floorplan: keep-outs checked, rows only (cells are not legalized at global placement)"
}

# Pin sides by interface
# Streams enter on the west edge and every other port leaves on the east, all
# within the logic band between the macro rows, on Metal2 or Metal3. Each
# pass-through pin sits at the height of its uplink pin.
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set band_bottom [expr {max($band_bottom, [$box yMax])}]
    } else {
        set band_top [expr {min($band_top, [$box yMin])}]
    }
}
set heights {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        fail_each "ports without exactly one pin" $name
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] == [$die xMin]} {
        set edge west
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
    } else {
        set edge "neither east nor west"
    }
    set want [expr {[string match {[ud]l_*} $name] ? "west" : "east"}]
    if {$edge ne $want} {
        fail_each "pins on the wrong edge" "$name on the $edge edge, expected $want"
    }
    if {$layer ni {Metal2 Metal3}} {
        fail_each "pins off Metal2 and Metal3" "$name on $layer"
    }
    if {$y < $band_bottom || $y > $band_top} {
        fail_each "pins outside the logic band" "$name at [microns $y] um"
    }
    dict set heights $name $y
}
dict for {name y} $heights {
    if {![string match pt_* $name]} continue
    set uplink [string map {pt_ ul_} $name]
    if {![dict exists $heights $uplink] || [dict get $heights $uplink] != $y} {
        fail_each "pass-through pins away from their uplink" "$name is not at the height of $uplink"
    }
}
report_repeated
puts "floorplan: pins of [dict size $heights] ports checked"

# Routing layers
# Signals stay on Metal1 to Metal5, and the grid's pins are on TopMetal1.
if {$::env(MAX_ROUTING_LAYER) ne "Metal5"} {
    fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), expected Metal5"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                if {$layer ni {Metal1 Metal4 Metal5 TopMetal1}} {
                    fail_each "supply shapes off the grid's layers" "[$net getName] on $layer"
                }
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                fail_each "supply pins off TopMetal1" "[$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
report_repeated
puts "floorplan: routing layers checked"

# Scan flops
# Every flop must be a scan flop with scan_en on its enable, through buffers
# that placement may have added.
proc driver_through_buffers {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return {none {}}
        }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return [list cell $inst]
        }
        set net [[$inst findITerm A] getNet]
    }
    return {none {}}
}

# Leave out the spare flops
# Spares (spare_*) are left out by name and counted apart. The census refuses
# a spare that is tied or loaded like a functional flop, and the chain check
# below one that is named like a functional flop.
source [file join [file dirname [info script]] scan_trace.tcl]
lassign [scan_flop_census $block] functional spares problems
foreach problem $problems {
    fail_each "spare flops refused" $problem
}

# Check the functional flops' enables, and that no plain flop is left
set scan_flops {}
set no_enable {}
foreach inst $functional {
    dict set scan_flops [$inst getId] 0
    if {[driver_through_buffers [[$inst findITerm SCE] getNet]] ne {port scan_en}} {
        lappend no_enable [$inst getName]
    }
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_df* $master]} {
        fail_each "plain flops" "[$inst getName] ($master)"
    }
}
report_repeated
if {[llength $no_enable]} {
    fail "[llength $no_enable] scan flops lack scan_en on SCE, among them [lindex $no_enable 0]"
}
if {[dict size $scan_flops] == 0} {
    fail "no scan flops"
}

# Scan chains
# Four chains run from scan_in[k] to scan_out[k] without inversion, every scan
# flop lies on exactly one of them, and their lengths differ by one at most.
set lengths {}
for {set chain 0} {$chain < 4} {incr chain} {
    lassign [trace_scan_chain $block $chain] flops end
    lappend lengths [llength $flops]
    if {$end ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at $end, expected scan_out\[$chain\]"
    }
    foreach flop $flops {
        lassign $flop inst inverted
        if {$inverted} {
            fail_each "inverted chain links" "[$inst getName] on chain $chain"
        }
        if {![dict exists $scan_flops [$inst getId]]} continue
        if {[dict get $scan_flops [$inst getId]]} {
            fail_each "flops on two chains" [$inst getName]
        }
        dict set scan_flops [$inst getId] 1
    }
}
report_repeated
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
if {$unchained} {
    fail "$unchained scan flops are on no chain"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "chain lengths $lengths differ by more than one"
}
puts "floorplan: [dict size $scan_flops] scan flops on chains of [join $lengths {, }],\
    [llength $spares] spare flops left out"

if {$failures} {
    puts "floorplan: FAIL, $failures problems"
    exit 1
}
puts "floorplan: PASS"
