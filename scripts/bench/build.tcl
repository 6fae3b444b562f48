# Testbench build with Verilator

set check bench-build
source [file join [file dirname [info script]] .. signoff common.tcl]
package require json

if {[llength $argv] < 3} {
    fail "usage: build.tcl WORK DESCRIPTION BENCH_TOP ?BENCH_FILE ...?"
}
lassign $argv work description top
set bench_files [lrange $argv 3 end]

# Take the RTL, and the bench unless it is named, from the design description
require_file $description "the design description"
set file [open $description]
set design [json::json2dict [read $file]]
close $file
set sources [dict get $design files]
if {![llength $bench_files]} {
    set bench_files [dict get $design bench files]
}
foreach source [concat $sources $bench_files] {
    require_file $source "a source"
}

# Add the kit's SRAM models and the clock gate model
set models [list scripts/signoff/sg13g2_slgcp_1.v \
    $kit_root/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v]
foreach shape {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    lappend models $kit_root/sg13g2_sram/verilog/$shape.v
}
foreach model $models {
    require_file $model "a model"
}

# Build as the sign-off command builds its bench
file delete -force $work
file mkdir $work
puts "$check: $top from [llength $sources] RTL and [llength $bench_files] bench files into $work"
set status [run_logged 900 $work/verilate.log -quiet verilator --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= --Mdir $work/obj --cc --main --exe --prefix Vbench --top-module $top \
    -o bench --x-initial unique --x-assign unique -Itb -Irtl/common -Irtl/branch -Irtl/top \
    {*}$models {*}$sources {*}$bench_files]
if {$status} {
    fail "verilator stopped with status $status, see $work/verilate.log"
}
set status [run_logged 900 $work/compile.log -quiet make -s -C $work/obj -f Vbench.mk -j 4 \
    OPT_FAST=-O1 OPT_GLOBAL=-O1]
if {$status} {
    fail "the C++ build stopped with status $status, see $work/compile.log"
}
require_file $work/obj/bench "the bench executable"
puts "$check: built $work/obj/bench"
