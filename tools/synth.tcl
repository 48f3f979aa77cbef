# Synthesis of one level, from the variables that the Makefile exports

source flow/platform.tcl
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(THREADS)

# Slow corner, then the macros' own views
read_liberty $slow_libs
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}

# Scan flops come in by the layout's swap, not here
set_dont_use [concat $dont_use SDF*]

# Wires of the kit
read_lef $tech_lef
read_lef $cell_lefs
flow_source $rc_script

# Sources
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $box
}
read_rtl -top $top -ignore_assertions {*}$boxes {*}$::env(SYNTH_FILES)

# Registers as the RTL names them, so that the RTL check and the
# equivalence check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Register banks get gates of their own below the unit gates of the RTL
set_clock_gating -cells ICGx2_ASAP7_75t_R -min_bits 16

# Units keep their names for placement, with logic optimised across their ports
set_keep_hierarchy -all -across -min_size $::env(SYNTH_KEEP_MIN_SIZE)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/synth_stages

report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 20 -group_path_count 20 > $out/synth_paths.txt
write_hints $out/synth_hints
write_netlist -flat -paths $out/synth.v
