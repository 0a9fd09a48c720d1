# Reset stages move to their sinks before the chains are stitched by location.
source [file join [file dirname [info script]] reset_stages.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
