# Hand-off manifest

set argv [lassign $argv handoff commit]
set levels $argv
if {![regexp {^[0-9a-f]{40}} $commit]} {
    puts "handoff: FAIL, no commit given ($commit)"
    exit 1
}

# Describe each file by its name
proc describe {level name} {
    set corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
    foreach {pattern text} [list \
        $level.gds "GDS, final layout[expr {$level eq {forestay_pim} ? {, partitions merged} : {}}]" \
        $level.lef "LEF abstract" \
        $level.v "Verilog netlist from 6_final.odb, antenna diodes kept, no fill" \
        $level.pg.v "the same netlist with supply connections" \
        $level.func.sdc "SDC, functional mode" \
        $level.shift.sdc "SDC, scan shift mode" \
        ${level}_signoff.json "sign-off report" \
        ${level}_signoff.txt "sign-off verdict" \
        canceller_timing.rst "canceller timing page"] {
        if {$name eq $pattern} {
            return $text
        }
    }
    dict for {short corner} $corners {
        if {$name eq "${level}_$short.lib"} {
            return "Liberty, $corner"
        }
        if {$name eq "${level}_$short.spef"} {
            return "SPEF, $corner"
        }
    }
    return ""
}

set path [file join $handoff MANIFEST]
set out [open $path w]
puts $out "# Forestay-PIM hand-off, written by make handoff"
puts $out "# commit $commit"
foreach level $levels {
    set odb build/$level/results/ihp-sg13g2/$level/base/6_final.odb
    puts $out "# $level from $odb, sha256 [lindex [exec sha256sum $odb] 0]"
}
puts $out "# The SDC files count their port budgets from the register clock pin that each names."
puts $out "# sha256, bytes, file, contents"
foreach level $levels {
    set folder [file join $handoff $level]
    set files [lsort [glob -nocomplain -types f -directory $folder *]]
    if {[llength $files] == 0} {
        puts "handoff: FAIL, $folder is empty"
        exit 1
    }
    foreach file $files {
        set name [file tail $file]
        set text [describe $level $name]
        if {$text eq ""} {
            puts "handoff: FAIL, $file is not a hand-off file"
            exit 1
        }
        set hash [lindex [exec sha256sum $file] 0]
        puts $out [format "%s %10d %s/%s  %s" $hash [file size $file] $level $name $text]
    }
    puts "handoff: $level: [llength $files] files"
}
close $out
puts "handoff: wrote $path"
