# region_extractor sign-off, scan shift mode

set mode shift
source [file join [file dirname [info script]] region_extractor.clocks.sdc]

# Chains shifting in the shift mode
set_case_analysis 1 [get_ports scan_en]
# Test mode on in the shift mode, synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] region_extractor.io.sdc]
