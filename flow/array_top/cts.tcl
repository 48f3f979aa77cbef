# Array top clock trees, balanced to the tiles' own registers, and setup and
# hold repair at both corners

source flow/common.tcl
source flow/array_top.tcl
source flow/array_top/backend.tcl
load_backend $build/place.odb 0

set block [ord::get_db_block]

# Clock wires are estimated as M6 along the channel and the strips, and M7
# across them
set_wire_rc -clock -layers {M6 M7}

# The tile pins take the tree early by the delay of the tile's own tree, which
# its timing view gives, so the tiles' registers and the top's meet.
set_cts_config -buf_list {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R} -root_buf BUFx12_ASAP7_75t_R
clock_tree_synthesis -max_skew 50
report_cts -out_file $build/reports/cts_tree.txt

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# The tree builder takes a clock gate's CLK pin for a register, so an SRAM
# behind its gate and the gated net's buffer arrives about 65 ps after the
# registers of its leaf at SS. The SRAMs are moved into the window of the
# tiles' registers here, so that the chip's edge blocks, which balance to the
# array, see one window. Arrivals are taken at SS without derates. The scan
# lockup latches stay early: padded to the window they took the clock after
# the top's early flops that they feed, and path skew grew past 100 ps.
unset_timing_derate
estimate_parasitics -placement
set channel [open $tile_views/tile_slow.lib]
set tile_view [read $channel]
close $channel
set window_low 1e9
set window_high -1e9
foreach pin [get_pins -of_objects [get_cells * -filter "ref_name == $tile_cell"] -filter "name == clk"] {
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    set window_low [expr {min($window_low, $arrival + [view_insertion $tile_view min_clock_tree_path $slew])}]
    set window_high [expr {max($window_high, $arrival + [view_insertion $tile_view max_clock_tree_path $slew])}]
}
set window_middle [expr {($window_low + $window_high) / 2}]
puts [format "cts: tile registers at %.1f to %.1f ps at SS by the tile's view" $window_low $window_high]

# Each SRAM's gate takes the clock one level up the tree, which makes the
# SRAM early, and is then padded below
set balance_branches {}
foreach inst [get_cells * -filter "ref_name == $data_bank_cell || ref_name == $code_bank_cell"] {
    set sink [get_pins [get_full_name $inst]/clk]
    set pin $sink
    while {1} {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set cell [get_cells -of_objects $driver]
        if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} break
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    set gate_clock [get_pins -of_objects $cell -filter "name == CLK"]
    set leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $gate_clock] -filter "direction == output"]]
    set upper [get_nets -of_objects [get_pins -of_objects $leaf -filter "direction == input"]]
    set gate_iterm [sta::sta_to_db_pin $gate_clock]
    $gate_iterm disconnect
    $gate_iterm connect [sta::sta_to_db_net $upper]
    lappend balance_branches [list $gate_clock [list $sink]]
}

# Registers behind a gate: through buffers and inverters, and through the
# gates that synthesis inferred below it, to the first pin of anything else
proc gated_sinks {gate} {
    set sinks {}
    set nets [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set master [get_lib_cells -of_objects $cell]
            if {[get_property $master is_buffer] || [get_property $master is_inverter]
                    || [string match ICG* [get_property $master name]]} {
                if {[get_property $pin name] in {A CLK}} {
                    lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
                }
                continue
            }
            lappend sinks $pin
        }
    }
    return $sinks
}

# Each bank arbiter's core gate (any size, since the tree builder sizes the
# gates) is a sink of the tree as well, and its
# branch of some 600 registers lies behind it, so they arrive by the gate's
# delay and the branch's depth after the tree's other leaves. The gate
# takes the clock as many levels up the tree as that needs to bring its
# registers to the middle of the window, and is padded below with the SRAMs.
# A buffer left driving nothing on the way up is removed.
set core_gates {}
foreach cell [get_cells *] {
    if {[string match *u_gate_core.u_icg [get_full_name $cell]]} {
        lappend core_gates $cell
    }
}
if {[llength $core_gates] != 8} {
    error "cts: [llength $core_gates] arbiter core gates, not 8"
}
estimate_parasitics -placement
foreach gate $core_gates {
    set gate_clock [get_pins -of_objects $gate -filter "name == CLK"]
    set sinks [gated_sinks $gate]
    set before [mean_arrival $sinks]
    set levels 0
    while {[mean_arrival $sinks] > $window_middle} {
        set net [get_nets -of_objects $gate_clock]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {![llength $driver]} break
        set cell [get_cells -of_objects $driver]
        if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} break
        set upper [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
        set gate_iterm [sta::sta_to_db_pin $gate_clock]
        $gate_iterm disconnect
        $gate_iterm connect [sta::sta_to_db_net $upper]
        set left [sta::sta_to_db_net $net]
        if {[llength [$left getITerms]] == 1} {
            set buffer [sta::sta_to_db_inst $cell]
            foreach iterm [$buffer getITerms] {
                $iterm disconnect
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $left
        }
        incr levels
        estimate_parasitics -placement
    }
    lappend balance_branches [list $gate_clock $sinks]
    puts [format "cts: %s takes the clock %d levels up, %d registers from %.1f to %.1f ps" [get_full_name $gate] \
        $levels [llength $sinks] $before [mean_arrival $sinks]]
}

# Rounds of one BUFx4 ahead of each branch that still arrives before the
# middle of the window. Aim at the middle, not the edge, because at this
# stage the top's leaves read about 40 ps later than after routing and the
# tile pins only 29 ps.
estimate_parasitics -placement
set balance_buffers {}
for {set round 0} {$round < 4} {incr round} {
    set padded 0
    foreach branch $balance_branches {
        lassign $branch loads sinks
        if {[mean_arrival $sinks] >= $window_middle} continue
        lappend balance_buffers [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads \
            -buffer_name clk_balance -net_name clk_balance]
        incr padded
    }
    if {!$padded} break
    estimate_parasitics -placement
}
set_dont_touch $balance_buffers
set balanced {}
foreach branch $balance_branches {
    lassign $branch loads sinks
    lappend balanced [mean_arrival $sinks]
}
puts [format "cts: %d buffers put the SRAMs at %.1f to %.1f ps" [llength $balance_buffers] \
    [tcl::mathfunc::min {*}$balanced] [tcl::mathfunc::max {*}$balanced]]

# Test control nets. Case analysis holds scan_en and scan_mode in every mode,
# so repair sees no edge on their trees and leaves them as placement built
# them, yet sign-off holds them to the slew limit. They are repaired here
# with the case analysis lifted, which the SDC below puts back, and kept.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10

set tree_cells {}
set nets {}
foreach port {scan_en scan_mode} {
    lappend nets [[$block findBTerm $port] getNet]
}
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            lappend tree_cells [$inst getName]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
}
set_dont_touch $tree_cells
puts "cts: [llength $tree_cells] cells of the scan_en and scan_mode trees kept as repaired"

# Port budgets now count from the trees' mean arrival
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_stage tree

repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15
detailed_placement
check_placement

estimate_parasitics -placement
report_stage cts

save_stage cts
