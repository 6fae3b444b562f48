# Top database with an hclk spare flop on the clk tree

# Find an hclk spare flop and a clk one in the hand-off list
read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]
set file [open $::env(SPARES_LIST)]
foreach line [split [read $file] "\n"] {
    if {[string match "#*" $line] || [llength $line] != 7} continue
    lassign $line name cell x y orientation group clock
    if {![info exists first($clock)]} {
        set first($clock) $name
    }
}
close $file
if {![info exists first(hclk)] || ![info exists first(clk)]} {
    puts "spare_clock_moved: FAIL, $::env(SPARES_LIST) lacks a spare flop on clk or on hclk"
    exit 1
}

# Move the hclk flop's clock pin to the clk flop's leaf net
set pin [[$block findInst $first(hclk)] findITerm CLK]
$pin disconnect
$pin connect [[[$block findInst $first(clk)] findITerm CLK] getNet]
write_db $::env(CHECK_ODB)
puts "spare_clock_moved: $first(hclk) moved to the clk leaf net of $first(clk), wrote $::env(CHECK_ODB)"
