# Bench pattern check on bad inputs

set check test-bench-pattern
source [file join [file dirname [info script]] .. signoff common.tcl]

if {[llength $argv] != 1} {
    fail "usage: pattern_test.tcl WORK"
}
set work [lindex $argv 0]
set failures 0

# Run one bench and return its output
proc bench_run {bench name args} {
    set binary $::work/$bench/obj/bench
    require_file $binary "the $bench bench"
    set log $::work/$bench/$name.log
    set status [run_logged 300 $log -quiet $binary +verilator+seed+1 {*}$args]
    set file [open $log]
    set text [read $file]
    close $file
    puts "$::check: $bench $name: [lindex [regexp -all -inline -line {^BENCH \S+} $text] end]"
    return $text
}

# Judge one run by its verdict and the lines it must hold
proc expect {text verdict patterns what} {
    set verdicts [regexp -all -inline -line {^BENCH \S+} $text]
    set missing {}
    if {[lindex $verdicts end] ne "BENCH $verdict"} {
        lappend missing "verdict BENCH $verdict (got '[lindex $verdicts end]')"
    }
    foreach pattern $patterns {
        if {![regexp -line -- $pattern $text]} {
            lappend missing "a line matching '$pattern'"
        }
    }
    if {[llength $missing]} {
        puts "$::check: $what: FAIL, missing [join $missing {, }]"
        incr ::failures
    } else {
        puts "$::check: $what: PASS"
    }
}

# Show the pattern lines of a run
proc show_pattern {text} {
    foreach line [regexp -all -inline -line {^.*stream pattern.*$} $text] {
        puts "$::check:   | $line"
    }
}

# Control: the 122.88 MHz clock with its own pattern
set text [bench_run top good +test=case +case=basic +period_ns=8.138]
show_pattern $text
expect $text PASS {{^stream pattern: \d+ intervals, mean 16\.27\d+ ns}} "top bench, 122.88 MHz pattern on 8.138 ns"

# The 117.5 MHz pattern on the 122.88 MHz clock
set text [bench_run top bad_pattern +test=case +case=basic +period_ns=8.138 +pattern_mhz=117.5]
show_pattern $text
expect $text FAIL {{^MISMATCH.*stream pattern: mean spacing 15\.56\d+ ns} {checks, 1 mismatches}} "top bench, 117.5 MHz pattern on 8.138 ns"

# A period without a pattern, refused before any stimulus
set text [bench_run top no_pattern +test=workload +period_ns=8.0]
expect $text FAIL {{no stream pattern for a clk period of 8\.000 ns} {\$finish at 0s;}} "top bench, 8.0 ns refused"

# The partition bench, the same two ways
set text [bench_run branch good +case=shallow +period_ns=8.138]
show_pattern $text
expect $text PASS {{^stream pattern: \d+ intervals, mean 16\.27\d+ ns}} "partition bench, 122.88 MHz pattern on 8.138 ns"
set text [bench_run branch bad_pattern +case=shallow +period_ns=8.138 +pattern_mhz=117.5]
show_pattern $text
expect $text FAIL {{^MISMATCH.*stream pattern: mean spacing 15\.56\d+ ns} {checks, 1 mismatches}} "partition bench, 117.5 MHz pattern on 8.138 ns"

if {$failures} {
    puts "$check: FAIL, $failures of 5 runs did not end as expected"
    exit 1
}
puts "$check: PASS, both benches refused the 117.5 MHz pattern on the 8.138 ns clock and the top bench refused 8.0 ns"
