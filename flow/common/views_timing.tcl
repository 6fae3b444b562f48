# Timing view of a hardened level at one corner

set design $::env(DESIGN_NAME)
set stage $::env(VIEWS_STAGE)
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
set routed [regexp {^[56]_} $stage]
set tree_built [regexp {^[456]_} $stage]
puts "views: $design $corner timing view from $stage"

# Read this corner's libraries and the database
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb

# Extract the routed level, or estimate from placement
# The extracted parasitics are kept beside the view for flat timing and hand-off.
if {$routed} {
    source flow/common/extract.tcl
    write_corner_spefs [file join $views $design] [list $corner]
    read_spef [file join $views ${design}_$corner.spef]
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

# Constrain, with the clock propagated once the tree exists
set ::clock_tree_built $tree_built
source flow/common/views.sdc
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# Write the view
set path [file join $views ${design}_$corner.lib]
write_timing_model -library_name ${design}_$corner -cell_name $design $path

# Zero the clock tree path of a view without a tree
# write_timing_model gives it the propagated delay of the bare clock and gate
# nets, tens of ns, which a parent with ideal clocks would add to every arc.
if {!$tree_built} {
    set file [open $path]
    set text [read $file]
    close $file
    set pattern {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[-+0-9.eE]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[-+0-9.eE]+}
    set count [regsub -all $pattern $text {\10.0\20.0} text]
    if {$count == 0} {
        error "views: no clock tree path in $path"
    }
    set file [open $path w]
    puts -nonewline $file $text
    close $file
    puts "views: $count clock tree paths set to zero, the clock is ideal before the tree"
}
puts "views: wrote $path"
