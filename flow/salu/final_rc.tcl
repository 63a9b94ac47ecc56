# Final report settings

# Give M8 and M9 the resistance of the extraction rules, which the platform leaves out, so the final
# report's drop analysis can run on the mesh.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Read the constraints against the built tree
source [file join [file dirname [info script]] constraints.tcl]
