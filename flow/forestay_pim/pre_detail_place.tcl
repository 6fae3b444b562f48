# Before detailed placement

# Release the band's fence, then add the spare groups
source flow/forestay_pim/band_release.tcl
source flow/forestay_pim/spares.tcl
