# Worst paths at one mode and one corner

foreach name {WORST_LIBERTY WORST_DATABASE WORST_PARASITICS WORST_SDC WORST_MODE WORST_CORNER
              WORST_ROLE WORST_SIDE WORST_REPORT WORST_RESULT} {
    if {![info exists ::env($name)]} {
        puts "worst-paths: FAIL, $name is not set"
        exit 1
    }
}

if {[catch {

# Read the corner's cells and the level's final database
foreach liberty $::env(WORST_LIBERTY) {
    read_liberty $liberty
}
read_db $::env(WORST_DATABASE)
puts "worst-paths: [llength [get_cells *]] instances in $::env(WORST_DATABASE)"

# Annotate the extracted parasitics
read_spef $::env(WORST_PARASITICS)
report_parasitic_annotation

# Constrain as sign-off does
# The SDC is read from the project's root with the tree built, then every real
# clock is propagated and the timer runs on-chip variation with recovery,
# removal and clock gating checks.
foreach {name value} [list SIGNOFF_CORNER $::env(WORST_CORNER) SIGNOFF_ROLE $::env(WORST_ROLE) \
                          SIGNOFF_MODE $::env(WORST_MODE)] {
    set ::$name $value
    set ::env($name) $value
}
set ::clock_tree_built 1
source $::env(WORST_SDC)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Read the parasitics again
# Once the SDC has asked for clock arrivals, the timer keeps the net models it
# reduced then, and a load set later is timed wrongly until the SPEF is read
# again. Sign-off reads it again at this point too.
read_spef $::env(WORST_PARASITICS)

# Write the worst slack of each side and the paths of this corner's side
set result [open $::env(WORST_RESULT) w]
foreach {side min_max} {setup max hold min} {
    puts $result [format "%s %.6f" $side [sta::worst_slack -$min_max]]
}
close $result
report_checks -path_delay $::env(WORST_SIDE) -group_path_count 5 -sort_by_slack \
    -format full -fields {input_pin fanout} -digits 4 > $::env(WORST_REPORT)
puts "worst-paths: $::env(WORST_SIDE) paths in $::env(WORST_REPORT)"

} message]} {
    puts "Error: $message"
    exit 1
}
