# The tree builder joins the spare flip-flops' clock pins.
set ::spare_flops_held 0
source [file join [file dirname [info script]] .. spares flops.tcl]
