source [file join [file dirname [file normalize [info script]]] settings.tcl]
foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# cells, srams and pads, without the supply grid over them
set hidden {}
foreach control {Layers/Metal1 Layers/Metal5 Layers/TopMetal1 Layers/TopMetal2 Nets/Power Nets/Ground} {
  lappend hidden -display_option [list $control false]
}
save_image -resolution $::env(FLOW_RESOLUTION) {*}$hidden $::env(FLOW_IMAGE)
