# Constraints for the timing views of a level

# Read the level's flow constraints without input drivers and output loads
# write_timing_model would count the clock port's driving cell into every arc,
# and the parent drives these ports with its own cells. It sets the output
# loads aside itself, but the SDC's clock arrival measure has by then reduced
# the output nets' parasitics with them, and every clock-to-output arc would
# keep the 20 fF at its smallest load. The scan controls stay free as in the
# flow, so the views hold the shift paths as well as the functional ones.
rename set_driving_cell views_set_driving_cell
rename set_load views_set_load
proc set_driving_cell {args} {}
proc set_load {args} {}
source $::env(SDC_FILE)
rename set_driving_cell {}
rename set_load {}
rename views_set_driving_cell set_driving_cell
rename views_set_load set_load
