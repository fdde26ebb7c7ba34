# shift and capture beside func, each at both corners
# Setup is repaired before they are read, since the shift outputs' budget
# cannot be met through the pads and the repair would end early on them.
# The first mode read by name drops the constraints read without one, so
# func is timed from here on only where scene_modes names it.
set sdc_dir [file dirname $::env(FLOW_SDC)]
foreach mode $scene_modes {
  read_sdc -mode $mode $sdc_dir/$mode.sdc
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $liberty($corner)
  }
}
