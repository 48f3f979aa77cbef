# Tile clock tree: unit gates at the root, a buffered tree on M5, then
# setup and hold repair at both corners against the tree's port budgets

source flow/common.tcl
source flow/tile.tcl
source flow/tile/report_stage.tcl

# Slow corner for setup, fast for hold
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $build/place.odb
read_constraints $func_sdc
source $rc_script
set_dont_use $dont_use
file mkdir $build/reports
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# Unit gates beside the clock pin. Every gate level costs insertion delay, so
# the four wrapper gates on the root net go where the trunk starts, and each
# unit's branch is built from there.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [[$block getCoreArea] yMin]
set unit_gates {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match *.u_icg [$inst getName]]} {
        lappend unit_gates $inst
    }
}
if {[llength $unit_gates] != 4} {
    error "cts: [llength $unit_gates] unit gates on the root net, not 4"
}
set offset [expr {-[llength $unit_gates] / 2}]
foreach inst $unit_gates {
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {$root_x + $offset * ($width + 216)}] [expr {$root_y + 270}]
    $inst setPlacementStatus PLACED
    incr offset
}
detailed_placement
puts "cts: unit gates [lmap inst $unit_gates { $inst getName }] placed at the clock pin"

# Clock wires are estimated as M5, the layer that carries the trunk
set_wire_rc -clock -layer M5

# The tree builder trades skew for slack unless a bound stops it. 50 ps
# leaves routing room under the 100 ps target, and a tighter bound only
# lengthens the tree (see runs/tile_clock_tree.rst).
set_cts_config -buf_list {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R} -root_buf BUFx12_ASAP7_75t_R
clock_tree_synthesis -max_skew 50
report_cts -out_file $build/reports/cts_tree.txt

# Test control nets. Case analysis holds scan_en and scan_mode constant in
# every mode, so the timer sees no edge on their trees and repair leaves
# them as placement built them, yet sign-off still holds them to the slew
# limit. They are repaired here with the case analysis lifted, which the SDC
# below puts back.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10

# Later repairs see these trees as constant again and take buffers out of
# them, so their buffers and inverters are kept as they are now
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

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_stage tree

# Setup first, then hold with a margin for the extraction to come
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15
detailed_placement
check_placement

estimate_parasitics -placement
report_stage cts

save_stage cts
