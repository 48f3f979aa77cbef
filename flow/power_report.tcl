# Power of a placed or routed level with the activity of each copy from a
# bench window. Run by the layout tool from the project's root with POWER_LEVEL,
# POWER_DEF, POWER_SPEF, POWER_CORNER, POWER_ACTIVITY and POWER_OUT in the
# environment; writes one report_power file for each activity file, and one
# of its cells.

proc verdict {text} {
    puts "power-report: $text"
    exit [string match FAIL* $text]
}

if {[catch {
    source flow/platform.tcl
    source flow/$::env(POWER_LEVEL).tcl
    set corner $::env(POWER_CORNER)
    set activities $::env(POWER_ACTIVITY)
    set spef $::env(POWER_SPEF)
    foreach path [concat $::env(POWER_DEF) $activities $macro_lefs [expr {$spef eq "none" ? {} : $spef}]] {
        if {![file isfile $path]} {
            verdict "FAIL missing input $path"
        }
    }

    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach lib [concat [kit_libs $corner] $macro_libs] {
        read_liberty $lib
    }
    read_def $::env(POWER_DEF)
    read_sdc $func_sdc

    # Wires from the routed parasitics, or estimated from placement
    source $rc_script
    if {$spef eq "none"} {
        estimate_parasitics -placement
    } else {
        read_spef $spef
        set_propagated_clock [all_clocks]
    }

    file mkdir $::env(POWER_OUT)
    set cells [get_cells * -filter {ref_name !~ FILLER* && ref_name !~ TAPCELL*}]
    foreach activity $activities {
        set copy [file rootname [file tail $activity]]
        set known {}
        set file [open $activity]
        while {[gets $file line] >= 0} {
            lassign $line name rate duty
            dict set known $name [list $rate $duty]
        }
        close $file

        # Register outputs and input ports; the timer carries the activity
        # on through the logic between them
        set annotated 0
        foreach pin [get_pins */QN] {
            set name [string map {\\ ""} [get_full_name $pin]]
            if {[dict exists $known $name]} {
                lassign [dict get $known $name] rate duty
                set_power_activity -pins $pin -activity $rate -duty $duty
                incr annotated
            }
        }
        foreach port [all_inputs] {
            set name "port:[string map {\\ ""} [get_full_name $port]]"
            if {[dict exists $known $name]} {
                lassign [dict get $known $name] rate duty
                set_power_activity -input_ports $port -activity $rate -duty $duty
                incr annotated
            }
        }
        if {$annotated < [dict size $known]} {
            verdict "FAIL $copy: [expr {[dict size $known] - $annotated}] of [dict size $known] activities match no pin"
        }
        report_power -digits 6 > $::env(POWER_OUT)/$copy.rpt

        # Each cell's power, so that units can be added up
        report_power -instances $cells -digits 6 > $::env(POWER_OUT)/$copy.instances.rpt
        puts "power-report: $copy with $annotated pins annotated"
    }
    verdict "PASS [llength $activities] reports at $corner in $::env(POWER_OUT)"
} message]} {
    verdict "FAIL stopped: $message"
}
