source flow/settings.tcl

foreach lef $lef_files {
    read_lef $lef
}
foreach lib $liberty(slow) {
    read_liberty $lib
}
read_def $::env(PLACED_DEF)

set mode $::env(CHECK_MODE)
set report [open $::env(CHECKS_OUT) w]

# constraints that match nothing
# Each query that the SDC makes is counted when it returns no object.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename ::$query ::checked_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [uplevel 1 [list ::checked_QUERY {*}$args]]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
read_sdc $::env(SDC_DIR)/$mode.sdc
foreach query $queries {
    rename ::$query {}
    rename ::checked_$query ::$query
}
foreach query $unmatched {
    puts "unmatched: $query"
}
puts $report "$mode unmatched_constraints [llength $unmatched]"

# unconstrained endpoints
# A forwarded clock's port is a clock source, not an endpoint.
set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
    }
}
with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints
}
set unconstrained {}
set listing 0
foreach line [split $text "\n"] {
    if {[string match "*unconstrained endpoint*" $line]} {
        set listing 1
    } elseif {$listing && [string match " *" $line]} {
        set name [string trim $line]
        if {$name ni $sources} {
            lappend unconstrained $name
        }
    } else {
        set listing 0
    }
}
foreach name $unconstrained {
    puts "unconstrained: $name"
}
puts $report "$mode unconstrained_endpoints [llength $unconstrained]"

if {$mode eq "func"} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]

    # macros: placed, inside the core, apart from each other
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set illegal {}
    foreach inst $macros {
        set box [$inst getBBox]
        if {![$inst isPlaced]} {
            lappend illegal "[$inst getName] is not placed"
            continue
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend illegal "[$inst getName] lies outside the core"
        }
        foreach other $macros {
            set near [$other getBBox]
            if {$other ne $inst && [$other isPlaced]
                && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
                && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
                lappend illegal "[$inst getName] overlaps [$other getName]"
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isPad] && ![$inst isPlaced]} {
            lappend illegal "[$inst getName] is not placed"
        }
    }
    foreach line $illegal {
        puts "illegal: $line"
    }
    puts $report "$mode illegal_macros [llength $illegal]"

    # supply pins of every cell, macro and pad
    set unconnected {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    foreach pin [lrange $unconnected 0 49] {
        puts "unconnected: $pin"
    }
    puts $report "$mode unconnected_supply_pins [llength $unconnected]"
}

close $report
