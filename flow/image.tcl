source [file dirname [info script]]/settings.tcl
set build $::env(FLOW_BUILD)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $build/8_detail.def

# placement
set layout_view {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend layout_view [list Layers/$layer false]
}
set options {}
foreach option [concat $layout_view {{Nets/Power false} {Nets/Ground false}}] {
  lappend options -display_option $option
}
save_image -resolution 0.2 {*}$options $build/layout.png

# congestion of a global route by the open router
# This route is drawn only; the flow's own route gives the overflow figures.
set_routing_layers -signal [join $signal_layers -]
global_route -allow_congestion -congestion_iterations 30
gui::set_heatmap Routing rebuild
save_image -resolution 0.2 {*}$options -display_option {{Heat Maps/Routing Congestion} true} $build/congestion.png
