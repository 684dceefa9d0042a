# Settings of laypnr's own for the top's final timing views, sourced in
# place of layout_hooks.tcl by the session that writes them.
#
# laypnr times the inputs of a gate that carry one signal (the FIFO read
# muxes of u_walk_port, where one register feeds two inputs of an OA222) as
# switching together, which makes those gates faster on the early side.
# Sign-off and the flat timing that the hand-off compares the view with time
# each input on its own. With the default, the top's SS view gave the
# walk_req_data outputs up to 19.9 ps less hold than flat timing (75 ports
# beyond the hand-off's 15 ps bound, run r14); with set_joint_inputs 0 the
# whole view agreed within 1.5 ps (run r15a).
# The setting is made before the database is read and holds for the session.
source [file join [file dirname [info script]] layout_hooks.tcl]

set_joint_inputs 0
