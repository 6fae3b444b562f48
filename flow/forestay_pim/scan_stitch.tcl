# Scan chains for forestay_pim

source flow/common/scan_procs.tcl

# Find the clock port behind a flop's clock pin
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    error "scan: no clock port behind [$inst getName]"
}

# Find the flop whose D pin a flop's Q reaches through buffers and inverters
proc data_successor {inst} {
    set found {}
    set queue [list [[$inst findITerm Q] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match sg13g2_sdf* $master] && $pin eq "D"} {
                lappend found $load
            } elseif {[regexp {^sg13g2_(buf|inv)_} $master] && $pin eq "A"} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    if {[llength $found] != 1} {
        error "scan: [$inst getName] reaches [llength $found] flops, expected one second stage"
    }
    return [lindex $found 0]
}

# Sort the scan flops by clock, with their centres
# Synchronizer first stages (pim_sync's meta, pim_reset_sync's stage1 and the
# core-in-reset flag's reset_seen) are kept apart and tied to their successor.
set first_stage_patterns {*.meta$_* *u_core_reset.stage1$_* *.reset_seen$_*}
set domains {clk {} hclk {}}
set leads {}
foreach flop [scan_flops] {
    set inst [lindex $flop 0]
    set port [clock_port $inst]
    if {![dict exists $domains $port]} {
        error "scan: [$inst getName] is clocked from $port"
    }
    set first_stage 0
    foreach pattern $first_stage_patterns {
        if {[string match $pattern [$inst getName]]} {
            set first_stage 1
        }
    }
    if {$first_stage} {
        set successor [data_successor $inst]
        if {[clock_port $successor] ne $port} {
            error "scan: [$inst getName] and [$successor getName] are clocked apart"
        }
        dict set leads [$successor getName] $inst
        continue
    }
    dict lappend domains $port $flop
}
puts "scan: [llength [dict get $domains clk]] clk and [llength [dict get $domains hclk]] hclk flops,\
    [dict size $leads] synchronizer first stages"

# Put each first stage right ahead of its successor
# A chain that ends on a first stage, or passes from one to another flop, gives
# that stage a second load, which the crossing check refuses.
proc with_first_stages {order leads} {
    set path {}
    foreach inst $order {
        set ahead {}
        set name [$inst getName]
        while {[dict exists $leads $name]} {
            set lead [dict get $leads $name]
            set ahead [linsert $ahead 0 $lead]
            set name [$lead getName]
        }
        lappend path {*}$ahead $inst
    }
    return $path
}

# Cut each domain into bands, one for each chain
# The clk flops take chains 16 to 18 from the south, and the hclk flops
# chain 19. Both ends of each chain lie at the east end, above the channel
# that leads to the scan pins.
set chains {}
set index 16
foreach order [band_chains [dict get $domains clk] 3] {
    dict set chains $index [with_first_stages $order $leads]
    incr index
}
dict set chains 19 [with_first_stages [lindex [band_chains [dict get $domains hclk] 1] 0] $leads]

# Stitch each chain
# The port buffers stand 4 um inside the core, above their south pins.
stitch_chains $chains 4 "Scan chains of forestay_pim as stitched after global placement by flow/forestay_pim/scan_stitch.tcl"

# Move the south port buffers beside their pins
# The placer leaves each port buffer near its logic, which for the partitions'
# chain ports can be 4 mm from the pin, and the port's own wire then breaks the
# slew limit. Beside the pin the buffer drives a short wire, and the repair that
# follows buffers the long net behind it.
set block [ord::get_db_block]
set moved 0
set die_bottom [[$block getDieArea] yMin]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [[[lindex [$bterm getBPins] 0] getBBox] yMin] != $die_bottom} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            place_by_pin $inst $bterm 4
            incr moved
        }
    }
}
puts "scan: $moved buffers of south ports moved beside their pins"
