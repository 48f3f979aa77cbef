# Finds pin stubs that their own net's M1 crosses in a routed DEF. Run by
# openroad from the project's root with CHECK_DEF in the environment; exits 1
# on any crossing.

source flow/platform.tcl
source flow/pin_stubs.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set stubs [crossed_stubs [ord::get_db_block]]
foreach stub $stubs {
    lassign $stub net inst pin box sides
    puts "check-pin-stubs: FAIL [$net getName] crosses pin $pin of [$inst getName] ([[$inst getMaster] getName] [$inst getOrient]) at $box"
}
if {[llength $stubs] > 0} {
    exit 1
}
puts "check-pin-stubs: PASS no pin stub crossed by its own net"
