# Top steps after global placement

# Move the lanes' port registers, then stitch the chains by the new places
source [file join [file dirname [info script]] lanes.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

# Add the spare cells outside the chains
source [file join [file dirname [info script]] .. spare_cells.tcl]
