# Loading and saving of the layout stages

source flow/platform.tcl

# Constraints, where a query that matches nothing stops the flow in place of
# the timer's warning, so that no constraint is silently lost
proc read_constraints {sdc} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::flow_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::flow_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "constraints: QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $sdc} message]
    foreach query $queries {
        rename ::$query {}
        rename ::flow_$query ::$query
    }
    if {$failed} {
        error $message
    }
}

# A stage that starts from the netlist
proc load_netlist {netlist top sdc} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    foreach lef $::macro_lefs {
        read_lef $lef
    }
    foreach lib [concat $::slow_libs $::macro_libs] {
        read_liberty $lib
    }
    read_verilog $netlist
    link_design $top
    read_constraints $sdc
    source $::rc_script
    set_dont_use $::dont_use
}

# A stage that starts from an earlier one
proc load_stage {odb sdc} {
    foreach lib [concat $::slow_libs $::macro_libs] {
        read_liberty $lib
    }
    read_db $odb
    read_constraints $sdc
    source $::rc_script
    set_dont_use $::dont_use
}

# Every stage leaves its database, and a DEF for the open tools
proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}
