# Array top views for the chip: a Liberty timing model of one corner a
# session, and in the slow session the LEF abstract

source flow/common.tcl
source flow/array_top.tcl

# A session with several corners would give every view the slow corner's
# clock-to-output, so each corner gets a session of its own. The tiles come
# in by their own view of the same corner.
set corner $::env(VIEW_CORNER)
set kit_corner [dict get {slow SS fast FF typical TT} $corner]
foreach lib [concat [kit_libs $kit_corner] $macro_libs [dict get $tile_libs $corner]] {
    read_liberty $lib
}
read_db $build/final.odb

# The chip times its own drivers, so the views come from the SDC without its
# driving cells, which would otherwise count into every arc.
file mkdir $build/views
set sdc $build/views/array_top_${corner}.sdc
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

write_timing_model -library_name array_top_$corner $build/views/array_top_$corner.lib
puts "views: $build/views/array_top_$corner.lib"

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/array_top_final.lef
    puts "views: $build/views/array_top_final.lef"
}
