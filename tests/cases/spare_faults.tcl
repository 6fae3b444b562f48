# Spare groups with one fault

read_db $::env(SPARES_SOURCE)
source scripts/scan_trace.tcl
set block [ord::get_db_block]
set fault $::env(SPARES_FAULT)

# Run an edit with dont_touch lifted from some cells and nets
# The database refuses to reconnect a dont_touch cell or net, so the flags are
# cleared for the edit and then put back as they were.
proc without_dont_touch {objects body} {
    set held {}
    foreach object $objects {
        if {[$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    uplevel 1 $body
    foreach object $held {
        $object setDoNotTouch 1
    }
}

proc spare {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "spare_faults: no $name in $::env(SPARES_SOURCE)"
    }
    return $inst
}

switch $fault {
    removed {
        # Remove one NOR gate of group 4
        set inst [spare spare_g4_1_nor2_1]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
        $inst setDoNotTouch 0
        without_dont_touch [lsort -unique $nets] {
            odb::dbInst_destroy $inst
        }
        puts "spare_faults: spare_g4_1_nor2_1 removed"
    }
    input {
        # Move a NAND input of group 7 to a functional flop's data net
        foreach flop [$block getInsts] {
            if {[string match sg13g2_sdf* [[$flop getMaster] getName]] && ![string match spare_* [$flop getName]]} {
                break
            }
        }
        set net [[$flop findITerm D] getNet]
        set inst [spare spare_g7_0_nand2_1]
        set pin [$inst findITerm B]
        without_dont_touch [list $inst [$pin getNet]] {
            $pin disconnect
            $pin connect $net
        }
        puts "spare_faults: spare_g7_0_nand2_1 B moved to [$net getName]"
    }
    output {
        # Hang a functional buffer on an inverter of group 2
        foreach buffer [$block getInsts] {
            if {[string match sg13g2_buf_* [[$buffer getMaster] getName]] && ![string match spare_* [$buffer getName]]} {
                break
            }
        }
        set load [$buffer findITerm A]
        set net [odb::dbNet_create $block spare_fault_load]
        set inst [spare spare_g2_0_inv_2]
        without_dont_touch [list $inst] {
            [$inst findITerm Y] connect $net
        }
        $load disconnect
        $load connect $net
        puts "spare_faults: [$buffer getName] A moved to spare_g2_0_inv_2 Y"
    }
    chain {
        # Stitch a flop of group 0 into chain 1 after its 100th flop
        lassign [trace_scan_chain $block 1] flops end
        set next [lindex $flops 100 0]
        set link [[$next findITerm SCD] getNet]
        set inst [spare spare_g0_0_sdfrbp_1]
        set net [odb::dbNet_create $block spare_fault_chain]
        without_dont_touch [list [[$inst findITerm SCD] getNet]] {
            [$inst findITerm SCD] disconnect
        }
        [$inst findITerm SCD] connect $link
        [$inst findITerm Q] connect $net
        [$next findITerm SCD] disconnect
        [$next findITerm SCD] connect $net
        puts "spare_faults: spare_g0_0_sdfrbp_1 stitched into chain 1 before [$next getName]"
    }
    clock-tie {
        # Move a flop's clock of group 5 to the group's low tie
        set inst [spare spare_g5_1_sdfrbp_1]
        set net [$block findNet spare_g5_low_0]
        without_dont_touch [list $net] {
            set pin [$inst findITerm CLK]
            $pin disconnect
            $pin connect $net
        }
        puts "spare_faults: spare_g5_1_sdfrbp_1 CLK moved to spare_g5_low_0"
    }
    clock-hclk {
        # Move a flop's clock of group 0 to the AHB slave's clock net
        foreach slave [$block getInsts] {
            if {[string match u_ahb_slave* [$slave getName]] && [$slave findITerm CLK] ne "NULL"} {
                break
            }
        }
        set net [[$slave findITerm CLK] getNet]
        set pin [[spare spare_g0_0_sdfrbp_1] findITerm CLK]
        $pin disconnect
        $pin connect $net
        puts "spare_faults: spare_g0_0_sdfrbp_1 CLK moved to [$net getName], the clock of [$slave getName]"
    }
    reach {
        # Move group 0 onto group 1, which leaves the band's west end bare
        foreach group {0 1} {
            set x 0
            set y 0
            set insts {}
            foreach inst [$block getInsts] {
                if {[string match "spare_g${group}_*" [$inst getName]]} {
                    lassign [$inst getLocation] cell_x cell_y
                    incr x $cell_x
                    incr y $cell_y
                    lappend insts $inst
                }
            }
            set centre($group) [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
            set members($group) $insts
        }
        set dx [expr {[lindex $centre(1) 0] - [lindex $centre(0) 0]}]
        set dy [expr {[lindex $centre(1) 1] - [lindex $centre(0) 1]}]
        foreach inst $members(0) {
            lassign [$inst getLocation] cell_x cell_y
            $inst setLocation [expr {$cell_x + $dx}] [expr {$cell_y + $dy}]
        }
        set dbu [expr {double([$block getDbUnitsPerMicron])}]
        puts [format "spare_faults: group 0 moved by (%.2f, %.2f) um onto group 1" [expr {$dx / $dbu}] [expr {$dy / $dbu}]]
    }
    channel-flop {
        # Add a flop to the first channel group, beside its NAND gate
        set gate [spare spare_g12_0_nand2_1]
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_sdfrbp_1] spare_g12_0_sdfrbp_1]
        $inst setLocation {*}[$gate getLocation]
        $inst setPlacementStatus PLACED
        puts "spare_faults: spare_g12_0_sdfrbp_1 added beside spare_g12_0_nand2_1"
    }
    resized {
        # Resize a flop of group 5
        set inst [spare spare_g5_1_sdfrbp_1]
        $inst swapMaster [[ord::get_db] findMaster sg13g2_sdfrbp_2]
        puts "spare_faults: spare_g5_1_sdfrbp_1 resized to sg13g2_sdfrbp_2"
    }
    flop-dont-touch {
        # Hold a flop of group 6
        [spare spare_g6_0_sdfrbp_1] setDoNotTouch 1
        puts "spare_faults: spare_g6_0_sdfrbp_1 set dont_touch"
    }
    gate-dont-touch {
        # Release a gate of group 6
        [spare spare_g6_0_xor2_1] setDoNotTouch 0
        puts "spare_faults: spare_g6_0_xor2_1 no longer dont_touch"
    }
    default {
        error "spare_faults: no fault named $fault"
    }
}

write_db $::env(SPARES_BAD)
puts "spare_faults: wrote $::env(SPARES_BAD)"
