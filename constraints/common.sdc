# board
# Every port meets a pad, so the mode files give port delays from the
# clock's edge at its pin, as sign-off times pad ports, and not from the
# registers' mean clock arrival.
# The hand-off timing views are written without the board's drivers, which
# the integrator sets.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X \
        [get_ports {core_clk rst_n test_mode scan_en ts_in_* spi_sck spi_cs_n spi_mosi}]
}
set_load 10.0 [get_ports {ts_out_* spi_miso irq}]

# margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# clocks stay ideal until the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
