# Array top power grid: M1 and M2 rails in the channel and strips, tied up to
# M7 straps that cross each tile column where its M6 supply patches lie, an
# M8 and M9 mesh for the bumps, and M5 and M6 straps over each SRAM

source flow/common.tcl
source flow/array_top.tcl
lappend macro_libs [dict get $tile_libs slow]
load_stage $build/floorplan.odb $func_sdc

set db [ord::get_db]
set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($um)}]
set die_height [expr {[[$block getDieArea] dy] / double($um)}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -starts_with GROUND -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M7. Each tile column takes VSS at W/16 from its W edge and VDD at W/8 after
# it, repeating every W/8, which is where the tile's patches lie in either
# orientation. The strips take the same pitch from their own edges.
set tile_master [$db findMaster $tile_cell]
set column [expr {[$tile_master getWidth] / double($um) / 8}]
set spacing [expr {floor(($column / 2 - $m7_width) * 1000) / 1000}]
set columns {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tile_master} {
        lappend columns [expr {[[$inst getBBox] xMin] / double($um)}]
    }
}
set columns [lsort -real -unique $columns]
set array_end [expr {[lindex $columns end] + 8 * $column}]
foreach x $columns {
    add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $spacing -pitch $column \
        -offset [expr {round(($x + $column / 2) * 1000) / 1000.0}] -number_of_straps 8 -starts_with GROUND
}
foreach {from to} [list 0 [lindex $columns 0] $array_end $die_width] {
    set sets [expr {int(($to - $from - $column / 2) / $column)}]
    if {$sets > 0} {
        add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $spacing -pitch $column \
            -offset [expr {round(($from + $column / 2) * 1000) / 1000.0}] -number_of_straps $sets -starts_with GROUND
    }
}

# M8 and M9 mesh, each net's straps a mesh step apart and the other net's
# halfway between. M8 and M9 are thin for their width limit of 2 um, so a
# mesh at the bump pitch alone dropped 3.6% at the SRAMs, whose current left
# them on one M7 strap each. The step divides the bump pitch, so a strap of
# each net runs under every bump of that net.
set half [expr {$mesh_step / 2}]
foreach layer {M8 M9} {
    add_pdn_stripe -grid core -layer $layer -width $mesh_width -spacing [expr {$half - $mesh_width}] -pitch $mesh_step -offset $half
}

# Vias. V6 and V8 cuts take wider pitches than pdngen's own, which the kit's
# spacing rules refuse.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles join the M7 straps at their M6 patches
define_pdn_grid -name tiles -macro -cells $tile_cell -grid_over_pg_pins -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMs: their M4 supply stripes run E to W, so M5 straps cross them, and M6
# straps cross those and reach the M7 straps above
define_pdn_grid -name srams -macro -cells [list $data_bank_cell $code_bank_cell] -voltage_domains CORE \
    -starts_with GROUND -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_stripe -grid srams -layer M5 -width [dict get $sram_m5_strap width] -spacing [dict get $sram_m5_strap spacing] \
    -pitch [dict get $sram_m5_strap pitch] -offset [expr {[dict get $sram_m5_strap pitch] / 2}]
add_pdn_stripe -grid srams -layer M6 -width [dict get $sram_m6_strap width] -spacing [dict get $sram_m6_strap spacing] \
    -pitch [dict get $sram_m6_strap pitch] -offset [expr {[dict get $sram_m6_strap pitch] / 2}]
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage grid
