# Spare cell groups of one level

set check spares
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. scan_trace.tcl]
source flow/common/spares.tcl

# Pick the level and its database
if {![info exists ::env(SPARES_LEVEL)] || $::env(SPARES_LEVEL) ni {pim_branch forestay_pim}} {
    fail "SPARES_LEVEL must name pim_branch or forestay_pim"
}
set level $::env(SPARES_LEVEL)
set path [file join [results_dir $level] 6_final.odb]
if {[info exists ::env(SPARES_ODB_[string toupper $level])]} {
    set path $::env(SPARES_ODB_[string toupper $level])
}
if {![file isfile $path]} {
    fail "$level: the database $path is missing"
}
read_db $path
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    fail "$level: $path holds [$block getName]"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "$check: $level from $path"

# Cells of a group, groups of each level and the reach of a group
set logic_cells {
    sdfrbp_1 2 nand2_1 4 nor2_1 4 inv_2 2 and2_1 2 or2_1 2 xor2_1 2 mux2_1 2
    a21oi_1 2 o21ai_1 2 buf_2 2 xnor2_1 1
}
set group_count [dict get {pim_branch 20 forestay_pim 23} $level]
set reach 250.0

# List the cells of a group, with or without its flops
# The kit's Liberty holds every net to a fanout of 8, tie nets too, so a group
# has one tielo for each eight inputs tied low and one tiehi for each eight
# flop resets.
set tie_fanout 8
proc group_cells {with_flops} {
    set cells {}
    set tied {low 0 high 0}
    foreach {cell count} $::logic_cells {
        if {$cell eq "sdfrbp_1" && !$with_flops} continue
        lappend cells $cell $count
        foreach mterm [[[ord::get_db] findMaster sg13g2_$cell] getMTerms] {
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
            if {$cell eq "sdfrbp_1" && [$mterm getName] eq "CLK"} continue
            dict incr tied [expr {$cell eq "sdfrbp_1" && [$mterm getName] eq "RESET_B" ? "high" : "low"}] $count
        }
    }
    foreach {cell level} {tielo low tiehi high} {
        set ties [expr {([dict get $tied $level] + $::tie_fanout - 1) / $::tie_fanout}]
        if {$ties} {
            lappend cells $cell $ties
        }
    }
    return $cells
}
set full_cells [group_cells 1]
set bare_cells [group_cells 0]

# Record a failure of one kind, to be listed at the end
set failures {}
set kinds {}
proc failure {kind message} {
    lappend ::failures $message
    if {$kind ni $::kinds} {
        lappend ::kinds $kind
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc place {point} {
    return [format "(%.2f, %.2f)" {*}$point]
}

# Sort the spares into groups
set groups {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^spare_g(0|[1-9]\d*)_(0|[1-9]\d*)_(\w+)$} $name -> group copy cell]} {
        failure name "$name is named as a spare but fits no group"
        continue
    }
    dict lappend groups $group $inst
}

# Trace the scan chains from every scan_in port
set chained 0
set chains 0
foreach port [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> chain]} continue
    lassign [trace_scan_chain $block $chain] flops end
    foreach flop $flops {
        set name [[lindex $flop 0] getName]
        if {[string match spare_* $name]} {
            failure chain "$name is on scan chain $chain"
        }
    }
    incr chained [llength $flops]
    incr chains
}
puts "$check: $level: $chains scan chains traced, $chained flops of this level on them"

# Sort the row runs into regions
# A run with no region of its own is still checked for reach, under its
# place. The top's west and south margins are left out.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]
set regions {}
set margins {}
set runs [row_runs]
if {$level eq "pim_branch"} {
    set band {}
    foreach run $runs {
        lassign $run x_min y_min x_max y_max
        if {abs($x_min - $core_left) < 0.01 && abs($x_max - $core_right) < 0.01} {
            set band $run
        }
    }
    if {$band eq ""} {
        fail "$level: no row run spans the core, so the band is not found"
    }
    lassign $band band_left band_bottom band_right band_top
    foreach run $runs {
        lassign $run x_min y_min x_max y_max
        if {$run eq $band} {
            dict set regions band $run
        } elseif {abs($y_min - $band_top) < 0.01} {
            dict set regions "rows beside the accumulator" $run
        } elseif {abs($y_max - $band_bottom) < 0.01} {
            dict set regions "south-east corner" $run
        } else {
            dict set regions "rows [place [lrange $run 0 1]] to [place [lrange $run 2 3]]" $run
        }
    }
} else {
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
    if {$stack_left == Inf} {
        fail "$level: no partition is placed, so the regions are not found"
    }
    foreach run $runs {
        lassign $run x_min y_min x_max y_max
        if {$y_min >= $stack_top} {
            dict set regions band $run
        } elseif {$x_min >= $stack_right} {
            dict set regions "east channel" $run
        } elseif {$x_max <= $stack_left} {
            dict set margins "west margin" $run
        } elseif {$y_max <= $stack_bottom} {
            dict set margins "south margin" $run
        } else {
            dict set regions "rows [place [lrange $run 0 1]] to [place [lrange $run 2 3]]" $run
        }
    }
    if {![dict exists $regions band]} {
        fail "$level: no row run lies north of the partitions, so the band is not found"
    }
}

# Find the region around a point
proc region_of {point areas} {
    lassign $point x y
    dict for {name run} $areas {
        lassign $run x_min y_min x_max y_max
        if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
            return $name
        }
    }
    return ""
}

# Centre each group on its cells
set centres {}
dict for {group insts} $groups {
    if {$group >= $group_count} continue
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [centre $inst] cell_x cell_y
        set x [expr {$x + $cell_x}]
        set y [expr {$y + $cell_y}]
    }
    dict set centres $group [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Choose each group's clock
# At the top the two band groups nearest the AHB slave's cells take hclk, the
# rest of the band clk, and the channel's groups have no flops. The partition
# is all clk. A group with no cell left is judged as one with flops.
set clocks {}
for {set group 0} {$group < $group_count} {incr group} {
    dict set clocks $group clk
    if {[dict exists $centres $group] && [region_of [dict get $centres $group] $regions] eq "east channel"} {
        dict set clocks $group none
    }
}
if {$level eq "forestay_pim"} {
    set slave {}
    foreach inst [$block getInsts] {
        if {[string match u_ahb_slave* [$inst getName]]} {
            lappend slave [centre $inst]
        }
    }
    if {![llength $slave]} {
        fail "$level: no cell is named u_ahb_slave*, so the hclk groups are not found"
    }
    set slave_x [expr {[tcl::mathop::+ {*}[lmap point $slave {lindex $point 0}]] / [llength $slave]}]
    set slave_y [expr {[tcl::mathop::+ {*}[lmap point $slave {lindex $point 1}]] / [llength $slave]}]
    set distances {}
    dict for {group point} $centres {
        if {[region_of $point $regions] ne "band"} continue
        lassign $point x y
        lappend distances [list $group [expr {abs($x - $slave_x) + abs($y - $slave_y)}]]
    }
    set distances [lsort -real -index 1 $distances]
    if {[llength $distances] < 2} {
        fail "$level: [llength $distances] groups in the band, so two cannot take hclk"
    }
    foreach entry [lrange $distances 0 1] {
        dict set clocks [lindex $entry 0] hclk
    }
    puts [format "$check: $level: u_ahb_slave's %d cells centred at %s um, nearest band groups %s" \
        [llength $slave] [place [list $slave_x $slave_y]] \
        [join [lmap entry [lrange $distances 0 2] {format "g%d at %.1f um" {*}$entry}] {, }]]
}

# Report the groups expected
set bare_count [llength [lsearch -all [dict values $clocks] none]]
puts "$check: $level: $group_count groups expected, [expr {$group_count - $bare_count}] with flops and $bare_count without"
foreach {kind cells} [list with $full_cells without $bare_cells] {
    if {$kind eq "without" && !$bare_count} continue
    puts "$check: $level: a group $kind flops holds [tcl::mathop::+ {*}[dict values $cells]] cells:\
        [join [lmap {cell count} $cells {list $count $cell}] {, }]"
}

# Match every group against the plan
set expected {}
set cell_lists {}
for {set group 0} {$group < $group_count} {incr group} {
    dict set cell_lists $group [expr {[dict get $clocks $group] eq "none" ? $bare_cells : $full_cells}]
    set group_size [tcl::mathop::+ {*}[dict values [dict get $cell_lists $group]]]
    set missing {}
    foreach {cell count} [dict get $cell_lists $group] {
        for {set copy 0} {$copy < $count} {incr copy} {
            set name "spare_g${group}_${copy}_$cell"
            dict set expected $name $cell
            if {[$block findInst $name] eq "NULL"} {
                lappend missing $name
            }
        }
    }
    if {[llength $missing] == $group_size} {
        failure missing "g$group lacks all [llength $missing] cells"
    } elseif {[llength $missing]} {
        failure missing "g$group lacks [join $missing {, }]"
    }
}
foreach group [lsort -integer [dict keys $groups]] {
    set extra {}
    foreach inst [dict get $groups $group] {
        if {![dict exists $expected [$inst getName]]} {
            lappend extra [$inst getName]
        }
    }
    if {[llength $extra]} {
        failure extra "g$group holds cells outside the plan: [join [lsort $extra] {, }]"
    }
}
if {[dict size $groups] != $group_count} {
    failure count "[dict size $groups] groups, expected $group_count"
}

# Check each spare's cell, dont_touch and tie nets
# Flops stay free of dont_touch because the tree builder stops on a
# dont_touch sink, and the repair must still leave them unsized.
dict for {name cell} $expected {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    regexp {^spare_g(\d+)_(\d+)_} $name -> group copy
    set flop [expr {$cell eq "sdfrbp_1"}]
    set master [[$inst getMaster] getName]
    if {$master ne "sg13g2_$cell"} {
        failure resized "$name is $master, not sg13g2_$cell"
    }
    if {![$inst isPlaced]} {
        failure placement "$name is not placed"
    }
    if {$flop && [$inst isDoNotTouch]} {
        failure dont_touch "spare flop $name is dont_touch"
    } elseif {!$flop && ![$inst isDoNotTouch]} {
        failure dont_touch "$name is not dont_touch"
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$flop && $pin eq "CLK"} continue
            set tie [expr {$flop && $pin eq "RESET_B" ? "high" : "low"}]
            if {$net eq "NULL"} {
                failure tie "$name $pin is unconnected, not on a spare_g${group}_${tie}_* net"
            } elseif {![regexp "^spare_g${group}_${tie}_\\d+\$" [$net getName]]} {
                failure tie "$name $pin is on [$net getName], not on a spare_g${group}_${tie}_* net"
            }
        } elseif {[$iterm isOutputSignal] && $cell in {tielo tiehi}} {
            set tie "spare_g${group}_[expr {$cell eq "tielo" ? "low" : "high"}]_$copy"
            if {$net eq "NULL" || [$net getName] ne $tie} {
                failure tie "$name $pin does not drive $tie"
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            set loads [lmap port [$net getBTerms] {$port getName}]
            foreach load [$net getITerms] {
                if {$load ne $iterm} {
                    lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
                }
            }
            if {[llength $loads]} {
                set count [llength $loads]
                failure output "$name $pin drives $count [expr {$count == 1 ? "load" : "loads"}], among them [lindex $loads 0]"
            }
        }
    }
}

# Check that each tie net has its own tie and ties its group alone
dict for {group cells} $cell_lists {
    foreach {cell level_name} {tielo low tiehi high} {
        set ties [expr {[dict exists $cells $cell] ? [dict get $cells $cell] : 0}]
        for {set copy 0} {$copy < $ties} {incr copy} {
            set tie "spare_g${group}_${level_name}_$copy"
            set net [$block findNet $tie]
            if {$net eq "NULL"} {
                failure tie "g$group has no net $tie"
                continue
            }
            if {![$net isDoNotTouch]} {
                failure dont_touch "$tie is not dont_touch"
            }
            set inputs 0
            foreach iterm [$net getITerms] {
                set inst [[$iterm getInst] getName]
                set pin [[$iterm getMTerm] getName]
                if {[$iterm isOutputSignal] && $inst ne "spare_g${group}_${copy}_$cell"} {
                    failure tie "$tie is driven by $inst/$pin as well"
                } elseif {[$iterm isInputSignal] && ![string match "spare_g${group}_*" $inst]} {
                    failure output "$tie also drives $inst/$pin"
                }
                if {[$iterm isInputSignal]} {
                    incr inputs
                }
            }
            foreach port [$net getBTerms] {
                failure output "$tie also drives port [$port getName]"
            }
            if {$inputs > $tie_fanout} {
                failure tie "$tie ties $inputs inputs, over $tie_fanout"
            }
        }
    }
}

# Follow an input pin back to its port
# The path may pass buffers, delay cells and inverters. Returns
# {port name inverted}, or {stop reason}.
proc port_behind {iterm} {
    set net [$iterm getNet]
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return {stop "it is unconnected"}
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [list port [$port getName] $inverted]
            }
        }
        set drivers {}
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                lappend drivers $pin
            }
        }
        if {[llength $drivers] != 1} {
            return [list stop "[$net getName] has [llength $drivers] drivers"]
        }
        set inst [[lindex $drivers 0] getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|dlygate|inv)} $master -> kind]} {
            return [list stop "[$net getName] is driven by [$inst getName] ($master)"]
        }
        set inverted [expr {$inverted ^ ($kind eq "inv")}]
        set net [[$inst findITerm A] getNet]
    }
    return {stop "the path is over 64 cells"}
}

# Check each spare flop's clock
dict for {group clock} $clocks {
    if {$clock eq "none"} continue
    for {set copy 0} {$copy < [dict get $full_cells sdfrbp_1]} {incr copy} {
        set inst [$block findInst "spare_g${group}_${copy}_sdfrbp_1"]
        if {$inst eq "NULL"} continue
        set root [port_behind [$inst findITerm CLK]]
        if {[lindex $root 0] eq "stop"} {
            failure clock "[$inst getName] CLK is on no clock tree: [lindex $root 1]"
        } elseif {[lindex $root 1] ne $clock} {
            failure clock "[$inst getName] CLK is on the [lindex $root 1] tree, expected $clock"
        } elseif {[lindex $root 2]} {
            failure clock "[$inst getName] CLK is on an inverted branch of the $clock tree"
        }
    }
}

# Report each group
# A group's place is the mean of its cells' centres, and each cell is listed
# by its origin.
foreach group [lsort -integer [dict keys $centres]] {
    set insts [dict get $groups $group]
    set clock [dict get $clocks $group]
    puts "$check: $level: g$group [expr {$clock eq "none" ? "without flops" : "on $clock"}],\
        centre [place [dict get $centres $group]] um, [llength $insts] cells"
    foreach {cell count} [dict get $cell_lists $group] {
        set origins {}
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [$block findInst "spare_g${group}_${copy}_$cell"]
            if {$inst ne "NULL"} {
                lappend origins [place [lmap value [$inst getLocation] {expr {$value / $dbu}}]]
            }
        }
        if {[llength $origins]} {
            puts "$check: $level: g$group: [llength $origins] $cell at [join $origins {, }]"
        }
    }
}

# Gather the logic cells
# Every placed core cell counts, clock tree cells, ties, port buffers and
# antenna diodes with them, except fill, decaps and the spares.
set logic {}
set stray {}
set margin_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || ![$inst isPlaced]} continue
    if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    set point [centre $inst]
    set region [region_of $point $regions]
    if {$region ne ""} {
        dict lappend logic $region [list $inst {*}$point]
    } elseif {[set margin [region_of $point $margins]] ne ""} {
        dict lappend margin_cells $margin $inst
    } else {
        lappend stray $inst
    }
}
if {[llength $stray]} {
    set inst [lindex $stray 0]
    failure region "[llength $stray] logic cells lie in no row run, among them [$inst getName] at [place [centre $inst]] um"
}

# Check that the margins hold port buffers and diodes alone
# Only those may do without a spare: a change to a port's logic is made where
# the signal is used, in the band or in a partition. A port buffer is one on a
# chain of buffers from an input port or to an output port.
proc port_buffer {inst} {
    if {![regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
        return 0
    }
    if {[lindex [port_behind [$inst findITerm A]] 0] eq "port"} {
        return 1
    }
    set queue [list $inst]
    for {set depth 0} {$depth < 64 && [llength $queue]} {incr depth} {
        set queue [lassign $queue inst]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} continue
            foreach port [$net getBTerms] {
                if {[$port getIoType] eq "OUTPUT"} {
                    return 1
                }
            }
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [regexp {^sg13g2_(buf|dlygate|inv)} [[[$load getInst] getMaster] getName]]} {
                    lappend queue [$load getInst]
                }
            }
        }
    }
    return 0
}
dict for {margin run} $margins {
    set cells {}
    if {[dict exists $margin_cells $margin]} {
        set cells [dict get $margin_cells $margin]
    }
    set others {}
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        if {$master ne "sg13g2_antennanp" && ![port_buffer $inst]} {
            lappend others $inst
        }
    }
    puts "$check: $level: $margin [place [lrange $run 0 1]] to [place [lrange $run 2 3]] um left out,\
        [llength $cells] cells: it holds only port buffers and their antenna diodes, in rows too narrow for a spare flop"
    if {[llength $others]} {
        set inst [lindex $others 0]
        failure margin "the $margin holds [llength $others] cells other than port buffers and diodes,\
            among them [$inst getName] ([[$inst getMaster] getName])"
    }
}

# Measure each logic cell's distance to its nearest group
if {![dict size $centres]} {
    failure reach "no group is left to reach the logic cells"
}
set farthest 0.0
dict for {region cells} $logic {
    set worst -1.0
    set beyond 0
    foreach cell $cells {
        lassign $cell inst x y
        set nearest Inf
        set nearest_group ""
        dict for {group point} $centres {
            set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
            if {$distance < $nearest} {
                set nearest $distance
                set nearest_group $group
            }
        }
        if {$nearest > $reach} {
            incr beyond
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_cell [list $inst $x $y $nearest_group]
        }
    }
    lassign $worst_cell inst x y group
    puts [format "$check: $level: %s: %d logic cells, the farthest %s (%s) at %s um, %.1f um from g%s" \
        $region [llength $cells] [$inst getName] [[$inst getMaster] getName] [place [list $x $y]] $worst $group]
    if {$beyond} {
        failure reach [format "%s: %d logic cells lie over %.0f um from every group, the farthest %s at %s um, %.1f um" \
            $region $beyond $reach [$inst getName] [place [list $x $y]] $worst]
    }
    set farthest [expr {max($farthest, $worst)}]
}
foreach region [dict keys $regions] {
    if {![dict exists $logic $region]} {
        puts "$check: $level: $region: no logic cells"
    }
}

# Summary
foreach message $failures {
    puts "$check: $level: FAIL, $message"
}
if {[llength $failures]} {
    set count [llength $failures]
    puts "$check: FAIL, $level: $count [expr {$count == 1 ? "failure" : "failures"}] ([join $kinds {, }])"
    exit 1
}
set flops [dict get $full_cells sdfrbp_1]
set clk [llength [lsearch -all [dict values $clocks] clk]]
set hclk [llength [lsearch -all [dict values $clocks] hclk]]
set bare [expr {$group_count - $clk - $hclk}]
set groups_text "[expr {$clk + $hclk}] groups of [tcl::mathop::+ {*}[dict values $full_cells]] cells"
if {$bare} {
    append groups_text " and $bare of [tcl::mathop::+ {*}[dict values $bare_cells]] without flops"
}
puts [format "$check: PASS, $level: %s, %d flops on clk and %d on hclk, every logic cell within %.1f um of a group" \
    $groups_text [expr {$flops * $clk}] [expr {$flops * $hclk}] $farthest]
