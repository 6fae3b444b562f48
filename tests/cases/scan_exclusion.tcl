# Scan flops named across the spare boundary

read_db $::env(EXCLUSION_SOURCE)
source scripts/scan_trace.tcl
set block [ord::get_db_block]
set fault $::env(EXCLUSION_FAULT)

switch $fault {
    control {
        puts "scan_exclusion: the database as built"
    }
    spare-as-functional {
        # Name a spare flop like a register of the accumulator
        set inst [$block findInst spare_g0_0_sdfrbp_1]
        if {$inst eq "NULL"} {
            error "scan_exclusion: no spare_g0_0_sdfrbp_1 in $::env(EXCLUSION_SOURCE)"
        }
        $inst rename {u_power_acc.spill_q$_DFF_PN0_}
        puts "scan_exclusion: spare_g0_0_sdfrbp_1 renamed [$inst getName]"
    }
    functional-as-spare {
        # Name the 100th flop of chain 2 like a spare of group 0
        lassign [trace_scan_chain $block 2] flops end
        set inst [lindex $flops 100 0]
        set name [$inst getName]
        if {[$block findInst spare_g0_2_sdfrbp_1] ne "NULL"} {
            error "scan_exclusion: spare_g0_2_sdfrbp_1 exists already"
        }
        $inst rename spare_g0_2_sdfrbp_1
        puts "scan_exclusion: $name on chain 2 renamed spare_g0_2_sdfrbp_1"
    }
    default {
        error "scan_exclusion: no fault named $fault"
    }
}

write_db $::env(EXCLUSION_BAD)
puts "scan_exclusion: wrote $::env(EXCLUSION_BAD)"
