# Worst setup and hold slack of every port of a level

# Each input is timed on the paths that start at it, each output on the paths
# that end at it, in the session's constraints. A port without such a path
# (a clock, a held control, a path under a false path) has "-" for that check.
# The result is a dict: port name -> {setup hold}, each in ns with four decimals.
proc port_slacks {} {
    set found {}
    foreach direction {in out} {
        set ports [expr {$direction eq "in" ? [all_inputs] : [all_outputs]}]
        foreach port $ports {
            set name [get_full_name $port]
            set pair {}
            foreach check {max min} {
                if {$direction eq "in"} {
                    set ends [find_timing_paths -from $port -path_delay $check -group_path_count 1]
                } else {
                    set ends [find_timing_paths -to $port -path_delay $check -group_path_count 1]
                }
                set worst ""
                foreach end $ends {
                    set slack [sta::time_sta_ui [$end slack]]
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                    }
                }
                lappend pair [expr {$worst eq "" ? "-" : [format %.4f $worst]}]
            }
            dict set found $name $pair
        }
    }
    return $found
}
