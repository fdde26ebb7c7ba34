source flow/settings.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(PLACED_DEF)

# cells without logic stay out of the comparison
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp bondpad_* sg13g2_Corner sg13g2_Filler*} \
    $::env(NETLIST_OUT)
