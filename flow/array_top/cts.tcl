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
