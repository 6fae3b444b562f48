# Spare areas and utilization

# Read one database of a level and sum its cells
# Utilization is cells and macros over the core, as at the start of
# placement. Fill and decap cells are left out, since they only fill gaps.
proc level_areas {path} {
    if {![file isfile $path]} {
        error "areas: no database $path"
    }
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    set block [[$database getChip] getBlock]
    set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    set logic 0.0
    set spares 0.0
    set macros 0.0
    set spare_count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu2}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[string match spare_* [$inst getName]]} {
            set spares [expr {$spares + $area}]
            incr spare_count
        } elseif {![regexp {^sg13g2_(fill|decap)} [$master getName]]} {
            set logic [expr {$logic + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / $dbu2}]
    odb::dbDatabase_destroy $database
    return [list $core_area $macros $logic $spares $spare_count]
}

# Report each database that SPARE_AREAS names
# It holds pairs of a label and a database path.
if {![info exists ::env(SPARE_AREAS)] || [llength $::env(SPARE_AREAS)] % 2} {
    error "areas: SPARE_AREAS must hold pairs of a label and a database"
}
foreach {label path} $::env(SPARE_AREAS) {
    lassign [level_areas $path] core macros logic spares count
    puts [format "areas: %s: core %.0f um2, macros %.0f um2, logic cells %.0f um2, %d spares %.0f um2 (%.2f%% of the cells)" \
        $label $core $macros $logic $count $spares [expr {100.0 * $spares / ($logic + $spares)}]]
    puts [format "areas: %s: utilization %.2f%% without the spares, %.2f%% with them" \
        $label [expr {100.0 * ($macros + $logic) / $core}] [expr {100.0 * ($macros + $logic + $spares) / $core}]]
}
