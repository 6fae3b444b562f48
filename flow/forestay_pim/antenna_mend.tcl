# Antenna mend on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

# Find the gates that the diode rounds left over the limit
# A repeater in the east channel kept a Metal2 ratio of 207 after five rounds
# of diodes, whose connections the router made on Metal3 above the long wire.
# A larger cell of the same kind has about twice the gate area, which halves
# the ratio, so each such gate is sized up instead.
set report [file join $::env(REPORTS_DIR) 5_4_antenna_before.rpt]
check_antennas -verbose -report_file $report
set file [open $report]
set pin ""
set violated {}
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)/(\S+)\s} $line -> inst_name pin_name]} {
        set pin [list $inst_name $pin_name]
    } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
        dict set violated [lindex $pin 0] [lindex $pin 1]
    }
}
close $file
if {![dict size $violated]} {
    puts "antenna: no gate over the limit, the routed database stands"
    exit 0
}
puts "antenna: [dict size $violated] gates over the limit: [join [dict keys $violated] {, }]"

# Size each gate up within its kind
set sized {}
dict for {name pin} $violated {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> kind drive]} {
        error "antenna: $name ($master) is over the limit on $pin and is no buffer or inverter"
    }
    set larger [[ord::get_db] findMaster ${kind}_[expr {$drive * 2}]]
    if {$larger eq "NULL"} {
        error "antenna: $name ($master) has no larger cell of its kind"
    }
    $inst swapMaster $larger
    lappend sized $inst
    puts "antenna: $name from $master to [$larger getName]"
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

# Route the sized cells' nets again
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set nets {}
foreach inst $sized {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            lappend nets [$net getName]
        }
    }
}
puts "antenna: [llength $nets] nets to route again"
global_route -end_incremental
detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_4_antenna_drc.rpt] -verbose 1

# Check, fill and write the routed database
set remaining [check_antennas -report_file [file join $::env(REPORTS_DIR) 5_4_antenna_after.rpt]]
if {$remaining} {
    error "antenna: $remaining nets still over the limit after sizing"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
