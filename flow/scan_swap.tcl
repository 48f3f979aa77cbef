# Every flop becomes the kit's scan flop, shifting while scan_en is high.
# The scan inputs stay open until the chains are stitched after placement.

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_cell]
set shift_net [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    if {![string match DFFHQN* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $shift_net
    incr swapped
}

# Gates that synthesis added take scan_en on their test pin, in place of the
# tie that it gave them, so that shift clocks every register bank
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test [$inst findITerm SE]
    set net [$test getNet]
    if {$net eq "NULL" || $net eq $shift_net} continue
    set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    if {$driver eq "" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} continue
    $test disconnect
    $test connect $shift_net
    incr gates
}

# Ties left without loads go
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            odb::dbInst_destroy $inst
        } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
}

puts "scan: $swapped flops swapped to $scan_cell, $gates inferred gates on scan_en"
