# tile_labeler sign-off, functional mode

set mode func
source [file join [file dirname [info script]] tile_labeler.clocks.sdc]

# Scan off in the functional mode
set_case_analysis 0 [get_ports scan_en]
# Test mode off in the functional mode
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] tile_labeler.io.sdc]
