# Partition steps after global placement

# Stitch the chains, then add the spare cells outside them
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] .. spare_cells.tcl]
