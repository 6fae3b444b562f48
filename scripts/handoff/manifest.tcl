# Hand-off manifest

set argv [lassign $argv handoff commit grades]
set levels $argv

proc fail {message} {
    puts "handoff: FAIL, $message"
    exit 1
}

if {![regexp {^[0-9a-f]{40}} $commit]} {
    fail "no commit given ($commit)"
}
if {![llength $grades] || ![llength $levels]} {
    fail "usage: manifest.tcl HANDOFF_FOLDER COMMIT \"NAME:PERIOD ...\" LEVEL ..."
}

# List the files of one level with their descriptions
# The layout views come once from the level's routed layout, the SDC, the
# sign-off report and the top's canceller timing page once for each grade.
proc expected_files {level grades} {
    set merged [expr {$level eq "forestay_pim" ? ", partitions merged" : ""}]
    set files [dict create \
        $level.gds "GDS, final layout$merged" \
        $level.lef "LEF abstract" \
        $level.v "Verilog netlist from 6_final.odb, antenna diodes kept, no fill" \
        $level.pg.v "the same netlist with supply connections"]
    if {![info exists ::env(SPARES)] || $::env(SPARES) ni {0 1}} {
        fail "SPARES is not set to 0 or 1"
    }
    if {$::env(SPARES)} {
        dict set files ${level}_spares.txt "spare cells from 6_final.odb: instance, cell, place, group, clock"
    }
    foreach {short corner} {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} {
        dict set files ${level}_$short.lib "Liberty, $corner"
        dict set files ${level}_$short.spef "SPEF, $corner"
    }
    foreach grade $grades {
        lassign [split $grade :] name period
        if {$name eq "" || ![string is double -strict $period]} {
            fail "grade '$grade' is not NAME:PERIOD"
        }
        set suffix [expr {$name eq "plain" ? "" : "-$name"}]
        dict set files $level$suffix.func.sdc "SDC, functional mode, core period $period ns"
        dict set files $level$suffix.shift.sdc "SDC, scan shift mode, core period $period ns"
        dict set files $level${suffix}_signoff.json "sign-off report of the run $level$suffix at $period ns"
        dict set files $level${suffix}_signoff.txt "sign-off verdict of the run $level$suffix at $period ns"
        if {$level eq "forestay_pim"} {
            set page canceller_timing[expr {$name eq "plain" ? "" : "_$name"}].rst
            dict set files $page "canceller timing page at $period ns"
        }
    }
    return $files
}

# Remove the manifest of an earlier hand-off
set path [file join $handoff MANIFEST]
file delete $path

# Write the header
set lines [list "# Forestay-PIM hand-off, written by make handoff" "# commit $commit"]
foreach level $levels {
    set odb build/$level/results/ihp-sg13g2/$level/base/6_final.odb
    lappend lines "# $level from $odb, sha256 [lindex [exec sha256sum $odb] 0]"
}
foreach grade $grades {
    lassign [split $grade :] name period
    lappend lines "# grade $name: core period $period ns"
}
lappend lines "# The SDC files count their port budgets from the register clock pin that each names."
lappend lines "# sha256, bytes, file, contents"

# Check each level's files against the list and hash them
foreach level $levels {
    set expected [expected_files $level $grades]
    set folder [file join $handoff $level]
    set files [lsort [glob -nocomplain -types f -directory $folder *]]
    set names [lmap file $files {file tail $file}]
    foreach name [dict keys $expected] {
        if {$name ni $names} {
            fail "[file join $folder $name] is missing"
        }
    }
    foreach file $files {
        set name [file tail $file]
        if {![dict exists $expected $name]} {
            fail "$file is not a hand-off file"
        }
        set hash [lindex [exec sha256sum $file] 0]
        lappend lines [format "%s %10d %s/%s  %s" $hash [file size $file] $level $name [dict get $expected $name]]
    }
    puts "handoff: $level: [llength $files] files, grades [join [lmap grade $grades {lindex [split $grade :] 0}] {, }]"
}

# Write the manifest only when every file is there
set out [open $path w]
puts $out [join $lines "\n"]
close $out
puts "handoff: wrote $path"
