# Partition database with a spare gate removed

# Remove one NAND of group 3
# The group is then one cell short. Spare gates and tie nets are dont_touch,
# which the database refuses to destroy or disconnect, so the marks are
# cleared first.
read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]
set inst [$block findInst spare_g3_1_nand2_1]
if {$inst eq "NULL"} {
    puts "spare_removed: FAIL, $::env(CHECK_SOURCE) has no spare_g3_1_nand2_1"
    exit 1
}
$inst setDoNotTouch 0
foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
    }
}
odb::dbInst_destroy $inst
write_db $::env(CHECK_ODB)
puts "spare_removed: spare_g3_1_nand2_1 removed, wrote $::env(CHECK_ODB)"
