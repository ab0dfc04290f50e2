# Before the first repair: maximum RC, the SRAM interface in the channels, then scan chains by location
source [file join [file dirname [info script]] max_rc.tcl]
source [file join [file dirname [info script]] sram_interface.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
