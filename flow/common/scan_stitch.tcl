source [file join [file dirname [file normalize [info script]]] scan.tcl]
if {[info exists ::env(SPARES_TCL)]} {
  source $::env(SPARES_TCL)
}

# The chains are stitched on the legal placement. A flop that global placement left over a tile was
# moved up to 23 um by legalization after it had been chosen as the end nearest its scan output.
detailed_placement

scan_stitch_chains scan_in scan_out [scan_open_outputs scan_out]
global_connect
