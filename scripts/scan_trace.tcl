# Scan chain trace

# Find where a net leads through buffers, delay cells and inverters
# Returns {kind object inverted} for each flop SCD pin and each scan_out port
# that the net reaches, with inverted set where an odd number of inverters lies
# between. Functional loads, output ports among them, are passed over.
proc scan_net_ends {net} {
    set ends {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inverted
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out\[*\]} [$bterm getName]]} {
                lappend ends [list port $bterm $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
                lappend ends [list flop $inst $inverted]
            } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master -> kind] && $pin eq "A"} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] [expr {$inverted ^ ($kind eq "inv")}]]
                    }
                }
            }
        }
    }
    return $ends
}

# Follow chain k from scan_in[k]
# Returns {flops end} where flops is a list of {instance inverted} from the
# input onwards and end names the port reached, or the reason the trace stopped.
proc trace_scan_chain {block chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return [list {} "no scan_in\[$chain\] net"]
    }
    set net [$bterm getNet]
    set inverted 0
    set flops {}
    set visited {}
    while 1 {
        set ends [scan_net_ends $net]
        if {[llength $ends] != 1} {
            return [list $flops "[llength $ends] scan successors after [llength $flops] flops"]
        }
        lassign [lindex $ends 0] kind object parity
        set inverted [expr {$inverted ^ $parity}]
        if {$kind eq "port"} {
            return [list $flops [$object getName]]
        }
        if {[dict exists $visited [$object getId]]} {
            return [list $flops "a loop at [$object getName]"]
        }
        dict set visited [$object getId] 1
        lappend flops [list $object $inverted]
        set net [[$object findITerm Q] getNet]
        if {$net eq "NULL"} {
            return [list $flops "[$object getName] has no Q net"]
        }
    }
}

# Sort the scan flops into functional flops and spares
# A spare's name begins with spare_g<group>_. Its D, SCD and SCE must be on
# its group's low tie nets and its outputs must drive nothing, so that a chain flop
# named as a spare is refused here, and a spare named as a functional flop is
# refused by the chain count that follows. Returns {functional spares problems},
# with one problem for each refused flop.
proc scan_flop_census {block} {
    set functional {}
    set spares {}
    set problems {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        if {![string match spare_* $name]} {
            lappend functional $inst
            continue
        }
        lappend spares $inst
        if {![regexp {^spare_g(\d+)_} $name -> group]} {
            lappend problems "$name is named as a spare but in no group"
            continue
        }
        set untied {}
        foreach pin {D SCD SCE} {
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL" || ![regexp "^spare_g${group}_low_\\d+\$" [$net getName]]} {
                lappend untied $pin
            }
        }
        set loaded {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                lappend loaded [[$iterm getMTerm] getName]
            }
        }

        # Give one line for each refused flop
        set reasons {}
        if {[llength $untied]} {
            lappend reasons "has [join $untied {, }] off its group's tie nets"
        }
        if {[llength $loaded]} {
            lappend reasons "drives a load on [join $loaded {, }]"
        }
        if {[llength $reasons]} {
            lappend problems "spare $name [join $reasons { and }]"
        }
    }
    return [list $functional $spares $problems]
}
