# Loading and saving of the layout stages

source flow/platform.tcl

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
    read_sdc $sdc
    source $::rc_script
    set_dont_use $::dont_use
}

# A stage that starts from an earlier one
proc load_stage {odb sdc} {
    foreach lib [concat $::slow_libs $::macro_libs] {
        read_liberty $lib
    }
    read_db $odb
    read_sdc $sdc
    source $::rc_script
    set_dont_use $::dont_use
}

# Every stage leaves its database, and a DEF for the open tools
proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}
