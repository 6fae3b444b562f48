# Antenna ratios of a final GDS with the stricter deck

set check antenna
source [file join [file dirname [info script]] common.tcl]

if {$argc != 1} {
    fail "usage: tclsh antenna.tcl pim_branch|forestay_pim, or any top cell with ANTENNA_GDS set"
}
set top [lindex $argv 0]
if {[info exists ::env(ANTENNA_GDS)]} {
    set gds $::env(ANTENNA_GDS)
} elseif {$top in {pim_branch forestay_pim}} {
    set gds [file join [results_dir $top] 6_final.gds]
} else {
    fail "$top is no level of this design, and ANTENNA_GDS is not set"
}
set work build/signoff_own/antenna/$top
if {[info exists ::env(ANTENNA_WORK)]} {
    set work $::env(ANTENNA_WORK)
}
file mkdir $work
require_file $gds "$top's final GDS"
puts "$check: $top from $gds"

# Write the strict deck from the kit's
# The kit's deck grants a net the diode allowance when any diffusion joins it
# on any layer, so a driver that only a higher metal reaches hides the antenna
# of the metal below. These edits clear a layer's ratio only where diffusion
# joins the net up to that layer, and judge every net against the limits
# without a diode. An edit that matches nothing stops the check, since the
# result would be the stock deck.
set rule_decks $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
set stock $rule_decks/antenna.drc
if {[info exists ::env(ANTENNA_STOCK_DECK)]} {
    set stock $::env(ANTENNA_STOCK_DECK)
}
require_file $stock "the kit's antenna deck"
set deck $work/strict.drc
set edits [list \
    "s/area(d) > 0.16 ? 1 : 0/0/" \
    "s/\{ var =>/\{ \"d\" => diode, var =>/" \
    "s/area(#\{var\})/area(d) > 0.16 ? 0 : &/" \
    "s|^ *script_dir = .*|script_dir = '$rule_decks'|"]
file copy -force $stock $deck
foreach edit $edits {
    set before [exec cat $deck]
    exec sed -i -e $edit $deck
    if {[exec cat $deck] eq $before} {
        fail "the edit '$edit' changes nothing in $stock, so the strict deck cannot be made"
    }
}
puts "$check: strict deck $deck, [llength $edits] edits of $stock"

# Run the deck
# Net extraction, most of the run, keeps to one thread whatever the deck's
# threads, so four are enough.
set report [file normalize $work/antenna.lyrdb]
set log $work/klayout.log
file delete -force $report
set started [clock seconds]
set status [run_logged 10800 $log klayout -b -r $deck \
    -rd input=[file normalize $gds] -rd topcell=$top -rd report=$report \
    -rd threads=4 -rd run_mode=deep]
set minutes [expr {([clock seconds] - $started) / 60.0}]
puts [format "$check: klayout ran %.1f min" $minutes]
if {$status} {
    fail "klayout stopped with status $status, see $log"
}
set file [open $log]
set text [read $file]
close $file
if {[regexp -line {^.*(ERROR|Error).*$} $text line]} {
    fail "klayout reported an error, see $log: $line"
}
if {![regexp -line {Executing rule Ant\.i$} $text]} {
    fail "the deck did not reach its last rule, see $log"
}
require_file $report "the antenna report"

# Read the rules and their limits
set file [open $report]
set text [read $file]
close $file
if {![regexp "<top-cell>$top</top-cell>" $text]} {
    fail "$report is not of top cell $top"
}
set limits {}
foreach {-> name description} [regexp -all -inline {<category>\s*<name>([^<]*)</name>\s*<description>([^<]*)</description>} $text] {
    if {[regexp {(\d+(?:\.\d+)?)\.?$} $description -> limit]} {
        dict set limits $name $limit
    } else {
        dict set limits $name ""
    }
}

# Name the cumulative ratio that each rule reads
set sums {
    Ant.b_Metal1 m1_ratio Ant.b_Metal2 sum_m1_m2 Ant.b_Metal3 sum_m1_m3
    Ant.b_Metal4 sum_m1_m4 Ant.b_Metal5 sum_m1_m5 Ant.b_TopMetal1 sum_m1_tm1
    Ant.b_TopMetal2 sum_m1_tm2
    Ant.d_Via1 sum_v1 Ant.d_Via2 sum_v1_v2 Ant.d_Via3 sum_v1_v3 Ant.d_Via4 sum_v1_v4
    Ant.d_TopVia1 sum_v1_tv1 Ant.d_TopVia2 sum_v1_tv2
}
foreach rule [concat {Ant.a Ant.c Ant.g Ant.h Ant.i} [dict keys $sums]] {
    if {![dict exists $limits $rule]} {
        fail "$report has no rule $rule"
    }
}
foreach rule [dict keys $sums] {
    if {[string match Ant.b_* $rule] && [dict get $limits $rule] != 200} {
        fail "$rule has a limit of [dict get $limits $rule] in the deck, expected 200"
    }
}

# Classify each violation
# A metal ratio (Ant.b) over 200 but within 220 may stand. Every other rule
# fails when it reports anything, and so does a poly or contact ratio (Ant.a,
# Ant.c), whose items carry no figure. A net that breaks the rule from one
# metal up gives an item for each cumulative rule at each of its gates, so
# the items are listed by location.
set items 0
set locations {}
foreach {-> item} [regexp -all -inline {<item>(.*?)</item>} $text] {
    if {![regexp {<category>'?([^<']*)'?</category>} $item -> rule]
        || ![regexp {<cell>([^<]*)</cell>} $item -> cell]
        || ![regexp {<value>(?:polygon|box): \(([^)]*)\)</value>} $item -> points]} {
        fail "$report holds an item that does not parse: [string range [string map {\n { }} $item] 0 200]"
    }
    incr items
    set xs {}
    set ys {}
    foreach point [split $points ";"] {
        lassign [split $point ,] x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    set location [format "cell %s at (%.3f, %.3f)" $cell $x $y]
    set figure ""
    if {[dict exists $sums $rule]} {
        set name [dict get $sums $rule]
        if {![regexp "<value>\\\[#$name\\\] float: (\[^<\]*)</value>" $item -> figure]
            || ![string is double -strict $figure]} {
            fail "$report: an item of $rule has no figure $name"
        }
        if {$figure < [dict get $limits $rule]} {
            fail "$report: an item of $rule has the figure $figure, under the rule's limit"
        }
    }
    set stands [expr {[string match Ant.b_* $rule] && $figure <= 220}]
    if {$figure ne ""} {
        set figure [format %.1f $figure]
    }
    dict lappend locations $location [list $rule $figure $stands]
}

if {$items != [regexp -all {<item>} $text]} {
    fail "$report holds [regexp -all {<item>} $text] items, of which $items were read"
}

# List the locations, those that fail first
set over 0
set standing 0
foreach stands {0 1} {
    dict for {location found} $locations {
        if {[tcl::mathfunc::min {*}[lmap entry $found {lindex $entry 2}]] != $stands} continue
        set rules [lmap entry $found {string trim [join [lrange $entry 0 1]]}]
        if {$stands} {
            incr standing
            puts "$check: $top: ratio between 200 and 220, stands: [join $rules {, }], $location"
        } else {
            incr over
            puts "$check: $top: over the limit: [join $rules {, }], $location"
        }
    }
}

# Summary
puts "$check: $top: $items items at [dict size $locations] locations, $over over the limit, $standing between 200 and 220"
if {$over} {
    fail "$top: $over of [dict size $locations] locations over the limit, $standing between 200 and 220"
}
if {$standing} {
    puts "$check: PASS, $top: $standing antenna ratios between 200 and 220 stand, none over"
} else {
    puts "$check: PASS, $top: no antenna violation"
}
