read_db $::env(STAGE).odb
source [file join [file dirname [info script]] tm2_spacing.tcl]
