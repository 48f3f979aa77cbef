# Picture of a stage's DEF, from the open tools: openroad -exit flow/picture.tcl
# with PICTURE_DEF, PICTURE_PNG and PICTURE_LEFS in the environment

source flow/platform.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $::env(PICTURE_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.05}] $::env(PICTURE_PNG)
