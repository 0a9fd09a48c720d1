# Spare modules join the chains, so they come in before the stitch.
source [file join [file dirname [info script]] spare_plan.tcl]
source [file join [file dirname [info script]] .. spares insert.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
set ::spare_flops_held 1
source [file join [file dirname [info script]] .. spares flops.tcl]
