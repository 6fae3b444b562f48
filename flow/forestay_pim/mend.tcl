# Mend on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Extract the routed wires at the slow corner, as sign-off takes them
# The kit's extraction rules are nominal, so the capacitance is scaled 12% up.
proc extract_slow {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set raw [file join $::env(RESULTS_DIR) 5_4_mend_nominal.spef]
    write_spef $raw
    set file [open $raw]
    set text [read $file]
    close $file
    file delete $raw
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT 1.12 PF" text]} {
        error "mend: no C_UNIT line in the extracted parasitics"
    }
    set path [file join $::env(RESULTS_DIR) 5_4_mend_slow.spef]
    set file [open $path w]
    puts -nonewline $file $text
    close $file
    read_spef -corner slow $path
}

# List the gates over the antenna limit
proc antenna_gates {report} {
    check_antennas -verbose -report_file $report
    set file [open $report]
    set pin ""
    set gates {}
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*Pin:\s+(\S+)/(\S+)\s} $line -> inst_name pin_name]} {
            set pin $inst_name
        } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
            dict set gates $pin antenna
        }
    }
    close $file
    return $gates
}

# List the drivers of pins over the slew limit at the slow corner
proc slew_drivers {report} {
    extract_slow
    with_output_to_variable text {report_check_types -max_slew -violators}
    set file [open $report w]
    puts $file $text
    close $file
    set drivers {}
    foreach line [split $text "\n"] {
        if {![regexp {^\s*(\S+)/(\S+)\s.*\(VIOLATED\)} $line -> inst_name pin_name]} continue
        set inst [[ord::get_db_block] findInst $inst_name]
        if {$inst eq "NULL"} {
            error "mend: no instance $inst_name over the slew limit"
        }
        set net [[$inst findITerm $pin_name] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "mend: the net of $inst_name/$pin_name has no driver"
        }
        dict set drivers [[$driver getInst] getName] slew
    }
    return $drivers
}

# Find what to mend
# A gate that the ECO's diode rounds left over the antenna limit, such as a
# channel repeater that kept a Metal2 ratio of 207 through five rounds, is
# sized up, which about doubles its gate area. A net that the ECO's last
# reroute left over the slew limit, such as 670 um from a band buf_1 into the
# channel, has its driver sized up.
set cells [dict merge [antenna_gates [file join $::env(REPORTS_DIR) 5_4_antenna_before.rpt]] \
    [slew_drivers [file join $::env(REPORTS_DIR) 5_4_slew_before.rpt]]]
if {![dict size $cells]} {
    puts "mend: no gate over the antenna limit and no pin over the slew limit, the routed database stands"
    exit 0
}

# Size each cell up within its kind
# The global routes follow the changes from here.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set sized {}
dict for {name reason} $cells {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> kind drive]} {
        error "mend: $name ($master) is over the $reason limit and is no buffer or inverter"
    }
    set larger [[ord::get_db] findMaster ${kind}_[expr {$drive * 2}]]
    if {$larger eq "NULL"} {
        error "mend: $name ($master) has no larger cell of its kind"
    }
    $inst swapMaster $larger
    lappend sized $inst
    puts "mend: $name from $master to [$larger getName], over the $reason limit"
}

# Legalize the sized cells alone
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {$inst ni $sized && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Route every net afresh along its global route
# The router cannot read back its own wires to the ports and the partitions'
# pins (DRT-1010, non-orthogonal wire), and with only those nets and the
# sized cells' nets dropped it found 270,000 violations against the wires
# it kept, as the ECO did. So every net is routed again, as in the ECO, with
# antenna repair after it.
global_route -end_incremental
set dropped 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr dropped
}
puts "mend: wires of $dropped nets dropped"
global_connect
set route_args [list -output_drc [file join $::env(REPORTS_DIR) 5_4_mend_drc.rpt] -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 5} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
}

# Check both again, fill and write the routed database
# The database is written before the check's extraction, because extraction
# drops the routes' patches.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
set left [dict merge [antenna_gates [file join $::env(REPORTS_DIR) 5_4_antenna_after.rpt]] \
    [slew_drivers [file join $::env(REPORTS_DIR) 5_4_slew_after.rpt]]]
if {[dict size $left]} {
    error "mend: still over a limit after sizing: [join [dict keys $left] {, }]"
}
puts "mend: no gate over the antenna limit and no pin over the slew limit"
