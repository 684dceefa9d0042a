source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_kit_corners
read_db [flow_env FLOW_INPUT_DB]
read_constraints
set_routing_layers -signal $routing_signal -clock $routing_clock

# GROUP TREES
# One tree below each group mux and the fabric mux, to the top's registers
# and to the clock pins of the group's two slices. The builder takes the
# slices' own insertion delay from their timing views.
set_wire_rc -clock -layer $cts_wire_layer
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -max_slew $cts_max_slew -max_skew $cts_max_skew

# REPAIR ON THE BUILT TREE
source [file join [file dirname [info script]] cts_repair.tcl]
