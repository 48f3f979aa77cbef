# Scan chains by location, after the first global placement. The die is cut
# into one upright stripe a chain, each with an equal share of the flops. A
# chain runs down the W half of its stripe and back up the E half, so that it
# starts at scan_in[i] and ends at scan_out[i], both over its stripe on the N
# edge. SDFH has only QN, so every flop inverts the shifted data.

set block [ord::get_db_block]

set placed {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend placed [list $x $y $inst]
}
set placed [lsort -integer -index 0 $placed]
set share [expr {int(ceil([llength $placed] / double($scan_chains)))}]
if {$share > $chain_limit} {
    error "scan: $share flops a chain, over the limit of $chain_limit"
}

# A port's net, made if the port has none
proc port_net {name} {
    set term [[ord::get_db_block] findBTerm $name]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $term connect $net
    }
    return $net
}

# The output net of a flop, made if nothing reads it yet
proc output_net {flop} {
    set pin [$flop findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
        $pin connect $net
    }
    return $net
}

# The input pin that feeds a port: through the port's buffers, back to the tie
# that holds scan_out low until the chains exist
proc tied_input {net} {
    set feed ""
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return $feed
        }
        set inst [$driver getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
            return $feed
        }
        if {![string match BUF* [[$inst getMaster] getName]]} {
            error "scan: [$inst getName] drives a scan output"
        }
        set feed [$inst findITerm A]
        set net [$feed getNet]
    }
}

set stitched 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set stripe [lrange $placed [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
    set up [lsort -integer -index 1 [lrange $stripe $half end]]

    set previous [port_net "scan_in\[$chain\]"]
    foreach entry [concat $down $up] {
        set flop [lindex $entry 2]
        set pin [$flop findITerm SI]
        if {[$pin getNet] ne "NULL"} {
            $pin disconnect
        }
        $pin connect $previous
        set previous [output_net $flop]
        incr stitched
    }

    set term [$block findBTerm "scan_out\[$chain\]"]
    set feed [tied_input [$term getNet]]
    if {$feed eq ""} {
        $term disconnect
        $term connect $previous
    } else {
        $feed disconnect
        $feed connect $previous
    }
}

# Ties and buffers that the scan outputs leave without loads go
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![string match TIE* $name] && ![string match BUF* $name]} continue
        set used 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                set used 1
            }
        }
        if {$used} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal]} {
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
        set removed 1
    }
}

puts "scan: $stitched flops in $scan_chains chains of up to $share"
