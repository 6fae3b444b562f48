# Extraction by corner

# Extract the routed design and write one SPEF for each corner
# IHP's extraction rules are nominal. Their capacitance is scaled by the spread
# of the kit's other rule sets, 12% up at the slow corner and down at the fast
# one, as the sign-off timing takes it. Only a session that writes no database
# afterwards may extract, since extract_parasitics drops the router's patches.
proc write_corner_spefs {prefix corners} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $prefix.nominal.spef
    set file [open $prefix.nominal.spef]
    set text [read $file]
    close $file
    file delete $prefix.nominal.spef
    foreach corner $corners {
        set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
        set scaled $text
        if {![regsub {\*C_UNIT 1 PF} $scaled "*C_UNIT $scale PF" scaled]} {
            error "extract: no C_UNIT line in the extracted parasitics"
        }
        set file [open ${prefix}_$corner.spef w]
        puts -nonewline $file $scaled
        close $file
        puts "extract: wrote ${prefix}_$corner.spef"
    }
}
