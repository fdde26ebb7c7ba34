# The compact outline: release 1.1's netlist on a core of 52 grid steps
# (1,572.48 um), about 67% full after routing against the chip's 53%, to
# meet the derivative's die goal. The placed-design check takes its own
# range.
set core_steps 52
set core_utilization 0.67
set check_utilization {0.62 0.72}

# func stays timed beside shift and capture after the clock tree, so that
# the repairs after routing see all three modes at both corners
set scene_modes {func shift capture}

# Sign-off has read setup about 0.2 ns below the router's own extraction on
# the released layouts, so the repairs aim that far past zero.
set setup_repair_options {-setup_margin 0.3}
set eco_setup_target 0.3
