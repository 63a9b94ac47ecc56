# Global route settings of the top

# Read the constraints against the built tree
source [file join [file dirname [info script]] constraints.tcl]

# Derate M6 and M7 by 10%
# The global router counts the M6 pads of the supply stacks from M5 to M8 as blockages, and derates
# what is left by the platform's 25% on every layer. Over the partitions and the action RAMs M6 is the
# top's only horizontal layer, and the edges beside the pads ran a few tracks over that derated
# capacity while each still had free tracks. M6 and M7 hold no cell pins, so they are derated by 10%,
# as the partition's layers are for the same reason, and M2 to M5 keep the platform's 25%.
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
