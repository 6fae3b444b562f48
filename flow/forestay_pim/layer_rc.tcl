# Wire parasitics for estimates, by corner

# Scale the platform's wire capacitance to each corner
# Sign-off extracts with the kit's nominal rules and takes 1.12 times their
# capacitance at the slow corner and 0.88 times at the fast one. The estimates
# before routing scale the platform's correlated values alike, so that repair
# sees the corners that sign-off judges. Resistance stays as it is.
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
set commands [split [read $file] "\n"]
close $file
foreach {corner scale} {slow 1.12 fast 0.88} {
    foreach command $commands {
        if {![regexp {^\s*set_(layer|wire)_rc\s} $command]} continue
        if {[regexp -- {-capacitance\s+(\S+)} $command -> capacitance]} {
            regsub -- {-capacitance\s+\S+} $command "-capacitance [expr {$capacitance * $scale}]" command
        }
        {*}$command -corner $corner
    }
}
