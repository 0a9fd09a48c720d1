read_db $::env(STAGE).odb
source [file join [file dirname [info script]] notch_check.tcl]
