# Clock arrival by sink group at the routed top, flat across its tiles and
# without derates. Run by sta from the project's root with CHECK_CORNER,
# CHECK_NETLIST, CHECK_SPEF, CHECK_SDC, CHECK_BLOCK_NETLIST and
# CHECK_BLOCK_SPEF in the environment.

proc report_group {name pins} {
    if {![llength $pins]} {
        error "no sink in group $name"
    }
    set lowest 1e9
    set highest -1e9
    set total 0.0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            error "no clock arrival at [get_full_name $pin]"
        }
        if {$arrival < $lowest} {
            set lowest $arrival
            set first $pin
        }
        if {$arrival > $highest} {
            set highest $arrival
            set last $pin
        }
        set total [expr {$total + $arrival}]
    }
    puts [format "clock-groups: %-14s %6d sinks %7.1f to %7.1f ps, mean %7.1f, spread %6.1f" \
        $name [llength $pins] $lowest $highest [expr {$total / [llength $pins]}] [expr {$highest - $lowest}]]
    puts "clock-groups:   earliest [get_full_name $first]"
    puts "clock-groups:   latest [get_full_name $last]"
    return [list $lowest $highest $first $last]
}

# Cells from the clock root to a sink, with the arrival at each input
proc report_branch {sink} {
    set pin $sink
    set chain {}
    while {1} {
        lappend chain [format "%s %.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} break
        set cell [get_cells -of_objects $driver]
        set inputs [get_pins -quiet -of_objects $cell -filter "direction == input && (name == A || name == CLK)"]
        if {![llength $inputs]} break
        lappend chain [format "  %s (%s)" [get_full_name $cell] [get_property $cell ref_name]]
        set pin [lindex $inputs 0]
    }
    puts "clock-groups: branch to [get_full_name $sink]"
    foreach line [lreverse $chain] {
        puts "clock-groups:   $line"
    }
}

if {[catch {
    source flow/platform.tcl
    source flow/flat_design.tcl
    set corner $::env(CHECK_CORNER)
    read_flat_design array_top $corner $::env(CHECK_NETLIST) $::env(CHECK_SPEF) \
        $::env(CHECK_BLOCK_NETLIST) $::env(CHECK_BLOCK_SPEF)
    read_sdc $::env(CHECK_SDC)
    unset_timing_derate
    set_propagated_clock [all_clocks]

    # Sink groups of clk
    set pins [all_registers -clock [get_clocks clk] -clock_pins]
    set groups [dict create]
    foreach pin $pins {
        set name [get_full_name $pin]
        if {[regexp {^(u_tile_[0-7])/} $name -> tile]} {
            set group $tile
        } elseif {[string match scan_lockup_* $name]} {
            set group lockup
        } elseif {[regexp {u_data_bank\.u_ram} $name]} {
            set group data_bank
        } elseif {[regexp {u_code_bank\.u_ram} $name]} {
            set group code_bank
        } else {
            set group top_flops
        }
        dict lappend groups $group $pin
    }

    puts "clock-groups: clk at $corner without derates, [llength $pins] sinks"
    set tile_low 1e9
    set tile_high -1e9
    set all_low 1e9
    set all_high -1e9
    set earliest [dict create]
    set latest [dict create]
    foreach group [lsort [dict keys $groups]] {
        lassign [report_group $group [dict get $groups $group]] low high first last
        dict set earliest $group $first
        dict set latest $group $last
        if {[string match u_tile_* $group]} {
            set tile_low [expr {min($tile_low, $low)}]
            set tile_high [expr {max($tile_high, $high)}]
        }
        set all_low [expr {min($all_low, $low)}]
        set all_high [expr {max($all_high, $high)}]
    }
    puts [format "clock-groups: tile registers %.1f to %.1f ps, spread %.1f" $tile_low $tile_high [expr {$tile_high - $tile_low}]]
    puts [format "clock-groups: all sinks %.1f to %.1f ps, spread %.1f" $all_low $all_high [expr {$all_high - $all_low}]]

    # Branches to the earliest lockup latch and the latest SRAMs and top register
    report_branch [dict get $earliest lockup]
    report_branch [dict get $latest data_bank]
    report_branch [dict get $latest code_bank]
    report_branch [dict get $latest top_flops]
} message]} {
    puts "clock-groups: stopped: $message"
    exit 1
}
