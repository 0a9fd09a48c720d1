source [file join [file dirname [info script]] south_feed.tcl]
source [file join [file dirname [info script]] notch_check.tcl]
source [file join [file dirname [info script]] tm2_spacing.tcl]
source [file join [file dirname [info script]] outer_margins.tcl]
