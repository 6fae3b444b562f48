# Buffer chains left by timing repair

# Strip the long chains of repair buffers, and return how many cells went
# repair_timing can string dozens of rebuffer cells in series on a side branch,
# which the detailed placer then spreads apart, and the branch fails. A chain
# is a run of rebuffer cells in which each drives exactly the next and nothing
# else. Runs of four or more are stripped, since shorter ones are ordinary
# repair. remove_buffers with no names would strip every buffer, the clock
# tree too, so it is called only with a list.
proc strip_buffer_chains {} {
    set block [ord::get_db_block]
    set next {}
    set linked {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 2} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set source [$driver getInst]
        if {[string match rebuffer* [$source getName]] && [string match sg13g2_buf_* [[$source getMaster] getName]]} {
            dict set next [$source getName] [$inst getName]
            dict set linked [$inst getName] 1
        }
    }
    set names {}
    dict for {head follower} $next {
        if {[dict exists $linked $head]} continue
        set chain [list $head]
        while {[dict exists $next [lindex $chain end]]} {
            lappend chain [dict get $next [lindex $chain end]]
        }
        if {[llength $chain] >= 4} {
            lappend names {*}$chain
        }
    }
    puts "buffers: [llength $names] rebuffer cells in chains of four or more"
    if {[llength $names]} {
        remove_buffers {*}$names
    }
    return [llength $names]
}
