# tile_labeler constraints for the flow
# scan_en and test_mode stay free here, so shift paths get hold repair too.

source [file join [file dirname [info script]] tile_labeler.clocks.sdc]
source [file join [file dirname [info script]] tile_labeler.io.sdc]
