source [file dirname [info script]]/settings.tcl
set build $::env(FLOW_BUILD)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $build/final.def

# signal wiring, supplies hidden
set options {}
foreach option {{Nets/Power false} {Nets/Ground false} {Layers/M8 false} {Layers/M9 false} {Layers/V8 false}} {
  lappend options -display_option $option
}
save_image -resolution 0.2 {*}$options $build/routed.png
