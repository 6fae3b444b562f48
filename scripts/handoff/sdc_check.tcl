# Hand-off SDC of one mode against the project's SDC

# Reads the routed level with its slow-corner parasitics and the hand-off SDC
# alone, without the sign-off command's sdc.tcl, and times every port. Each
# port's worst setup and hold slack must equal, within 1 ps, what sdc.tcl
# recorded under the project's SDC in the same database.

source [file join [file dirname [info script]] port_slack.tcl]
set design $::env(DESIGN_NAME)
set out $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set work $::env(HANDOFF_SDC_WORK)
set sdc $::env(HANDOFF_SDC)
set record [file join $work $design.$mode.ports]

proc fail {message} {
    puts "handoff: FAIL, $message"
    exit 1
}

foreach path [list $sdc $record] {
    if {![file isfile $path]} {
        fail "$path is missing"
    }
}
set file [open $sdc]
set text [read $file]
close $file
if {[regexp {/opt/signoff|at_mean_arrival|mean_clock_arrival} $text]} {
    fail "$sdc still uses the sign-off command's sdc.tcl"
}
if {[info commands at_mean_arrival] ne ""} {
    fail "the session has the sign-off command's sdc.tcl loaded before the SDC"
}

# Read the expected slacks
set expected {}
set file [open $record]
foreach line [split [string trim [read $file]] "\n"] {
    if {[llength $line] != 3} {
        fail "$record: unparsed line '$line'"
    }
    dict set expected [lindex $line 0] [lrange $line 1 2]
}
close $file
if {![dict size $expected]} {
    fail "$record is empty"
}

# Time the ports under the hand-off SDC
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef [file join $out ${design}_slow.spef]
source $sdc
set found [port_slacks]

# Compare
set misses {}
set largest 0.0
dict for {port pair} $expected {
    if {![dict exists $found $port]} {
        lappend misses "$port is not a port of the timed level"
        continue
    }
    foreach check {setup hold} want $pair got [dict get $found $port] {
        if {$want eq "-" || $got eq "-"} {
            if {$want ne $got} {
                lappend misses "$port $check slack $got ns with the hand-off SDC, $want ns with the project's"
            }
            continue
        }
        set difference [expr {abs($got - $want)}]
        set largest [expr {max($largest, $difference)}]
        if {$difference > 0.001} {
            lappend misses "$port $check slack $got ns with the hand-off SDC, $want ns with the project's"
        }
    }
}
if {[dict size $found] != [dict size $expected]} {
    lappend misses "[dict size $found] ports timed, [dict size $expected] recorded"
}
if {[llength $misses]} {
    foreach miss [lrange $misses 0 9] {
        puts "handoff: $miss"
    }
    fail "$sdc: [llength $misses] port slacks differ from the project's SDC"
}
puts "handoff: PASS, $mode SDC: [dict size $found] ports, each slack within [format %.4f $largest] ns of the project's SDC, without sdc.tcl"
