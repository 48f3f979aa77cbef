# Proof that every register of the bank arbiter's core holds while its clock gate is closed

set sources $::env(GATE_PROOF_FILES)
set cell_lib $::env(GATE_PROOF_LIB)
set out $::env(GATE_PROOF_OUT)
file mkdir $out

proc verdict {text} {
    puts "gate-proof: $text"
}

proc read_list {file_name} {
    set handle [open $file_name]
    set names [split [string trim [read $handle]] "\n"]
    close $handle
    return [lsearch -all -inline -not -exact $names {}]
}

# Design with the kit's clock gate cell as a black box
yosys read_liberty -lib $cell_lib
yosys read_slang --top bank_arbiter {*}$sources
yosys hierarchy -top bank_arbiter
yosys proc
yosys flatten
yosys opt_clean

# Registers on the gated clock. Every one must be a plain flop, since only
# those are given an enable below.
yosys select -write $out/clocked.txt w:clk_core %co:+\[CLK\] t:* %i
yosys select -write $out/gated.txt w:clk_core %co:+\$dff\[CLK\] t:\$dff %i
set clocked [read_list $out/clocked.txt]
set gated [read_list $out/gated.txt]
if {[llength $gated] == 0} {
    verdict "FAIL no register is clocked by clk_core"
    exit 1
}
if {[llength $clocked] != [llength $gated]} {
    verdict "FAIL [expr {[llength $clocked] - [llength $gated]}] cells on clk_core are not plain flops"
    exit 1
}

# Core registers on the free clock, which load under enables of their own
# that synthesis gates. They must hold while enable_core is low too, so they
# join the gated set below. The link stages are left out: they take words and
# credits whatever the core does.
yosys select -write $out/free.txt w:clk %co:+\$dff\[CLK\] t:\$dff %i
set free {}
foreach name [read_list $out/free.txt] {
    if {![regexp {^bank_arbiter/(\$driver\$)?(u_request_rx|u_reply_tx|u_stream\.u_write_rx|u_stream\.u_read_tx)\.} $name]} {
        lappend free $name
    }
}
if {[llength $free] == 0} {
    verdict "FAIL no core register is on the free clock"
    exit 1
}
set on_core [llength $gated]
set gated [concat $gated $free]

# Two copies: in the open one the gated registers load in every cycle, as if
# the gate passed the clock, and in the gated one only under enable_core. The
# test pin stays out of that enable, so scan_en cannot hide a missing term.
yosys copy bank_arbiter open
yosys rename bank_arbiter gated

yosys cd gated
foreach name $gated {
    set cell [string range $name [string length bank_arbiter/] end]
    yosys connect -port $cell EN enable_core
    yosys chtype -set \$dffe $cell
    yosys setparam -set EN_POLARITY 1 $cell
}
yosys connect -set clk_core clk
yosys cd ..

yosys cd open
yosys connect -set clk_core clk
yosys cd ..

# The link stages' entry gates clock both copies alike and are left out of the
# model, so their entries load in every step in both
yosys delete t:ICGx2_ASAP7_75t_R
yosys opt_clean

# One step of induction from any state in which the copies agree: they still
# agree after it exactly when no gated register would change with the gate
# closed
yosys equiv_make open gated equiv
yosys hierarchy -top equiv
yosys equiv_simple -seq 1
yosys equiv_induct -seq 1
yosys tee -q -o $out/status.txt equiv_status

set unproven {}
foreach line [read_list $out/status.txt] {
    if {[regexp {Unproven \$equiv \S+ \\(\S+)_gold } $line -> signal]} {
        lappend unproven $signal
    }
}
set handle [open $out/status.txt]
set status [read $handle]
close $handle
if {![regexp {Of those cells (\d+) are proven and 0 are unproven} $status -> proven]} {
    if {[llength $unproven] == 0} {
        verdict "FAIL no result from the induction"
    } else {
        verdict "FAIL [llength $unproven] signals can change while enable_core is low: [lsort -unique $unproven]"
    }
    exit 1
}
verdict "PASS [llength $gated] core registers hold while enable_core is low, $on_core on clk_core and [llength $free] on the free clock with enables of their own ($proven points proven)"
