# trial of the compact outline one grid step smaller (1,542.24 um)
source [file join [file dirname [file normalize [info script]]] compact.tcl]
set core_steps 51
set core_utilization 0.695
