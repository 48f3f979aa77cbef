# ASAP7 files and cells shared by synthesis and every layout stage

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Liberty by corner, RVT first so that its units lead
proc kit_libs {corner} {
    set files {}
    foreach vt {RVT LVT SLVT} {
        foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                          OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                          SEQ_${vt}_${corner}_nldm_220123.lib] {
            lappend files $::lib_dir/asap7sc7p5t_$name
        }
    }
    return $files
}
set slow_libs [kit_libs SS]
set fast_libs [kit_libs FF]

set rc_script $platform_dir/setRC.tcl
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set scan_cell SDFHx1_ASAP7_75t_R
set tie_low_cell {TIELOx1_ASAP7_75t_R L}

# The platform's congested sizes, and flops without a scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* SDFL* ICGx*DC*}
