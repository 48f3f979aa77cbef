# Clock insertion at the registers behind the routed top's edge link and
# register port pins, flat across its tiles, at one corner. Run from the
# project's root with CHECK_CORNER, CHECK_NETLIST, CHECK_SPEF, CHECK_SDC,
# CHECK_BLOCK_NETLIST and CHECK_BLOCK_SPEF in the environment.

proc stop {text} {
    puts "edge-clock: FAIL $text"
    exit 1
}

# Registers that the ports feed or that drive them
proc port_registers {ports} {
    set cells {}
    foreach port $ports {
        if {[get_property $port direction] eq "input"} {
            set found [get_fanout -from $port -endpoints_only -flat -only_cells]
        } else {
            set found [get_fanin -to $port -startpoints_only -flat -only_cells]
        }
        foreach cell $found {
            dict set cells [get_full_name $cell] 1
        }
    }
    return $cells
}

# Earliest and latest rising arrival at the clock pins of the given cells,
# and the mean of the two over every pin
proc window {clock cells} {
    set lowest 1e9
    set highest -1e9
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {![dict exists $cells [get_full_name [get_cells -of_objects $pin]]]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
            stop "no clock arrival at [get_full_name $pin]"
        }
        set lowest [expr {min($lowest, $early)}]
        set highest [expr {max($highest, $late)}]
        set sum [expr {$sum + ($early + $late) / 2.0}]
        incr count
    }
    if {!$count} {
        stop "no $clock register behind the ports"
    }
    return [list $count $lowest $highest [expr {$sum / $count}]]
}

if {[catch {
    source flow/platform.tcl
    source flow/flat_design.tcl
    set corner $::env(CHECK_CORNER)
    set sdc $::env(CHECK_SDC)
    if {![file isfile $sdc]} {
        stop "missing input $sdc"
    }
    read_flat_design array_top $corner $::env(CHECK_NETLIST) $::env(CHECK_SPEF) \
        $::env(CHECK_BLOCK_NETLIST) $::env(CHECK_BLOCK_SPEF)
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    # Each edge link block's ports with its reset, and the register port
    set groups {}
    foreach block {w0 w1 e0 e1} {
        dict set groups $block [list clk [port_registers [get_ports ${block}_*]]]
    }
    dict set groups rp [list rp_clk [port_registers [get_ports -filter "name != rp_clk && name != rp_rst_n" rp_*]]]
    set mean [mean_clock_arrival clk]
    puts [format "edge-clock: %s, mean clk arrival over every register %.1f ps" $corner $mean]

    # With the SDC's derates, as sign-off times the ports, and without them
    foreach derates {with without} {
        if {$derates eq "without"} {
            unset_timing_derate
        }
        dict for {block group} $groups {
            lassign $group clock cells
            lassign [window $clock $cells] count lowest highest average
            puts [format "edge-clock: %s %s derates, %s_* on %s at %d registers: %.1f to %.1f ps, window %.1f ps, mean %.1f ps" \
                $corner $derates $block $clock $count $lowest $highest [expr {$highest - $lowest}] $average]
        }
    }
} message]} {
    stop "stopped: $message"
}
