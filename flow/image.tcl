foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

# The congestion picture comes from a global route of this session's own.
set congestion [expr {[info exists ::env(FLOW_CONGESTION_IMAGE)] && $::env(FLOW_CONGESTION_IMAGE) ne ""}]
if {$congestion} {
    source $::env(FLOW_SETTINGS)
    set_routing_layers -signal $routing_signal
    global_route -allow_congestion
}

# The display settings work only inside the window, so they run there.
set view {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/names" visible false
    save_image -resolution $::env(FLOW_IMAGE_RESOLUTION) $::env(FLOW_IMAGE)
    if {$congestion} {
        gui::set_display_controls "Layers/*" visible false
        gui::set_display_controls "Nets/*" visible false
        gui::set_display_controls "Heat Maps/Routing Congestion" visible true
        gui::set_heatmap Routing rebuild
        save_image -resolution $::env(FLOW_IMAGE_RESOLUTION) $::env(FLOW_CONGESTION_IMAGE)
    }
}
gui::show $view false
