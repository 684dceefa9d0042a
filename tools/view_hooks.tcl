source [file join [file dirname [info script]] layout_hooks.tcl]

# GATE INPUTS
# Time the inputs of a gate that carry one signal one by one, as sign-off
# does. laypnr's default counts them as switching together, which gave the
# walk_req_data outputs (one FIFO register on two inputs of an OA222) up to
# 19.9 ps less hold in the top's SS view than flat timing. Set before the
# database is read, it holds for the session.
set_joint_inputs 0
