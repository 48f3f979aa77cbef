# Tile views for the top: a Liberty timing model of one corner a session, and
# in the slow session the LEF abstract

source flow/common.tcl
source flow/tile.tcl

# A session with several corners would give every view the slow corner's
# clock-to-output, so each corner gets a session of its own.
set corner $::env(VIEW_CORNER)
set kit_corner [dict get {slow SS fast FF typical TT} $corner]
foreach lib [kit_libs $kit_corner] {
    read_liberty $lib
}
read_db $build/final.odb

# The top times its own drivers, so the views come from the SDC without its
# driving cells, which would otherwise count into every arc.
file mkdir $build/views
set sdc $build/views/tile_${corner}.sdc
set source [open $func_sdc]
set target [open $sdc w]
foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell *" $line]} {
        puts $target $line
    }
}
close $source
close $target

set ::clock_tree_built 1
read_constraints $sdc
read_spef $build/final.spef

write_timing_model -library_name tile_$corner $build/views/tile_$corner.lib
puts "views: $build/views/tile_$corner.lib"

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/tile_final.lef
    puts "views: $build/views/tile_final.lef"
}
