# Release 1.6: release 1.5's settings on the grade's core of 58 grid steps
# (1,753.92 um), which its outline freezes.
set core_steps 58

# func stays timed beside shift and capture after the clock tree, so that
# the repairs after routing see all three modes at both corners
set scene_modes {func shift capture}

# Sign-off has read setup about 0.2 ns below the router's own extraction on
# the released layouts, so the repairs aim that far past zero.
set setup_repair_options {-setup_margin 0.3}
set eco_setup_target 0.3
