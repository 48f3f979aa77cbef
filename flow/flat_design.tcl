# Loading of a routed level into the timer, flat across its tiles

# One corner a session, so that every delay is that corner's. At the top each
# tile copy is the tile's own netlist, and gets the tile's parasitics by its
# instance path. A parasitics path of "none" leaves the wires out, which only
# the test cases use. Returns the number of tile copies.
proc read_flat_design {level corner netlist spef {block_netlist ""} {block_spef ""}} {
    set inputs [list $netlist]
    if {$spef ne "none"} {
        lappend inputs $spef
    }
    if {$level eq "array_top"} {
        lappend inputs $block_netlist $block_spef
    }
    foreach path $inputs {
        if {![file isfile $path]} {
            error "missing input $path"
        }
    }

    set libs [dict get [list slow $::slow_libs fast $::fast_libs typical [kit_libs TT]] $corner]
    if {$level eq "array_top"} {
        uplevel #0 source flow/array_top.tcl
        lappend libs {*}$::macro_libs
    }
    foreach lib $libs {
        read_liberty $lib
    }

    read_verilog $netlist
    if {$level eq "array_top"} {
        read_verilog $block_netlist
    }
    link_design $level
    if {$spef ne "none"} {
        read_spef $spef
    }

    if {$level ne "array_top"} {
        return 0
    }
    set blocks 0
    foreach inst [get_cells * -filter "ref_name == tile"] {
        read_spef -path [get_full_name $inst] $block_spef
        incr blocks
    }
    if {$blocks != 8} {
        error "$blocks tiles in the top's netlist, not 8"
    }
    return $blocks
}
