# core clock
set core_period 10.0
create_clock -name core_clk -period $core_period [get_ports core_clk]

# group clocks
# The shift sequencer opens group gate k on every fourth core edge, a quarter
# of the shift period after group k-1, so each gate output is its own clock.
create_generated_clock -name scan_grp0 -source [get_ports core_clk] -edges {1 2 9} \
    [get_pins -hierarchical *u_gate_grp0*/GCLK]
create_generated_clock -name scan_grp1 -source [get_ports core_clk] -edges {3 4 11} \
    [get_pins -hierarchical *u_gate_grp1*/GCLK]
create_generated_clock -name scan_grp2 -source [get_ports core_clk] -edges {5 6 13} \
    [get_pins -hierarchical *u_gate_grp2*/GCLK]
create_generated_clock -name scan_grp3 -source [get_ports core_clk] -edges {7 8 15} \
    [get_pins -hierarchical *u_gate_grp3*/GCLK]

# mode
# Shift: the clock muxes put the ts input and register port flops on their
# group clocks, and every scan flop loads its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The scan flops check their data pins whatever scan_en holds. Every scan
# flop loads its scan input here, so functional paths are timed in the
# other modes only, and the shared scan input pads' functional loads are
# not timed against the group clocks.
set_disable_timing -from CLK -to D [get_lib_cells */sg13g2_sdf*]

source [file join [file dirname [info script]] common.sdc]

# tester
# Each group shifts once in four core periods, so the tester drives a scan
# input and strobes an output once a group period. Each scan input and
# every clocked output is timed against the group clock of the scan flop
# that it meets, found through the scan muxes that the case analysis above
# selects.
set tester_share 0.25
proc scan_port_clock {pins pin_name} {
    foreach pin $pins {
        if {[get_property $pin lib_pin_name] ne $pin_name} {
            continue
        }
        set flop [get_cells -of_objects $pin]
        if {[string match sg13g2_sdf* [get_property $flop ref_name]]} {
            return [get_property [get_pins -of_objects $flop -filter "is_register_clock==1"] clocks]
        }
    }
    error "no scan flop behind [get_full_name [lindex $pins 0]]"
}
foreach port [get_ports {ts_in_data[*]}] {
    set group [scan_port_clock [get_fanout -from $port -endpoints_only -flat] SCD]
    set group_delay [expr {$tester_share * [get_property $group period]}]
    set_input_delay -clock $group -max $group_delay $port
    set_input_delay -clock $group -min 0.0 $port
}
foreach port [get_ports {ts_out_clk ts_out_valid ts_out_sync ts_out_data[*] spi_miso}] {
    set group [scan_port_clock [get_fanin -to $port -startpoints_only -flat] CLK]
    set group_delay [expr {$tester_share * [get_property $group period]}]
    set_output_delay -clock $group -max $group_delay $port
    set_output_delay -clock $group -min 0.0 $port
}

# the other inputs against the core clock
set tester_delay [expr {$tester_share * $core_period}]
set tester_inputs [get_ports {ts_in_valid ts_in_sync ts_in_err spi_cs_n spi_mosi}]
set_input_delay -clock core_clk -max $tester_delay $tester_inputs
set_input_delay -clock core_clk -min 0.0 $tester_inputs

source [file join [file dirname [info script]] asynchronous.sdc]
