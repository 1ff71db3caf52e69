# tile_labeler sign-off, scan shift mode

set mode shift
source [file join [file dirname [info script]] tile_labeler.clocks.sdc]

# Chains shifting in the shift mode
set_case_analysis 1 [get_ports scan_en]
# Test mode on in the shift mode
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] tile_labeler.io.sdc]
