# Hand-off Liberty of the top with res_valid 0.1 ns late

lassign $argv source target
file mkdir $target
foreach corner {slow fast} {
    file copy -force [file join $source forestay_pim_$corner.lib] $target
}

# Move the slow corner's rising arc of res_valid
set path [file join $target forestay_pim_slow.lib]
set file [open $path]
set lines [split [read $file] "\n"]
close $file
set pin ""
set moved 0
for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {$pin eq "res_valid" && !$moved && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head numbers tail]} {
        set numbers [lmap value [split $numbers ,] {format %.5f [expr {$value + 0.1}]}]
        lset lines $i "$head[join $numbers ,]$tail"
        set moved 1
    }
}
if {!$moved} {
    puts "late_res_valid: no arc of res_valid in $path"
    exit 1
}
set file [open $path w]
puts -nonewline $file [join $lines "\n"]
close $file
puts "late_res_valid: wrote $path with res_valid 0.1 ns late"
