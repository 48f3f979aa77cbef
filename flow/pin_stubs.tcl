# Pin stubs crossed by their own net's M1. An ASAP7 input pin often ends in a
# stub one M1 width across, with the gate contact (V0) under it. The cell LEFs
# do not show V0, so the router may run M1 of the pin's own net over the stub
# and past both of its sides. The contact is then enclosed on all four sides,
# which breaks the kit's rule that V0 is exactly as wide as its M1.
#
# Since the LEFs do not show V0, every stub is taken to have one. Some do not
# (NAND3x1 has the contacts of A and B on the bars that join its stubs), so a
# crossing found here is not always a DRC fault, but it is repaired all the
# same. A VIA12 on a stub that runs along x counts as a crossing, because the
# via's M1 is 22 nm tall and the stub is 18 nm wide.

# A box with x and y swapped, so that a stub's length always runs along x
proc turn_box {box across} {
    lassign $box x0 y0 x1 y1
    if {$across} {
        return [list $y0 $x0 $y1 $x1]
    }
    return $box
}

# M1 of a net's routing: wire segments, patches and the M1 enclosure of
# each via, as boxes
proc net_m1_boxes {net layer} {
    set boxes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $boxes
    }
    set half [expr {[$layer getWidth] / 2}]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set current NULL
    set last {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch -- $opcode \
            $odb::dbWireDecoder_PATH - \
            $odb::dbWireDecoder_JUNCTION - \
            $odb::dbWireDecoder_SHORT - \
            $odb::dbWireDecoder_VWIRE {
                set current [$decoder getLayer]
                set last {}
            } \
            $odb::dbWireDecoder_POINT - \
            $odb::dbWireDecoder_POINT_EXT {
                set point [lrange [$decoder getPoint] 0 1]
                if {[llength $last] && $current eq $layer} {
                    lassign $last x0 y0
                    lassign $point x1 y1
                    lappend boxes [list [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
                        [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
                }
                set last $point
            } \
            $odb::dbWireDecoder_TECH_VIA - \
            $odb::dbWireDecoder_VIA {
                if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
                    set via [$decoder getTechVia]
                } else {
                    set via [$decoder getVia]
                }
                lassign $last x y
                foreach enclosure [$via getBoxes] {
                    if {[$enclosure getTechLayer] eq $layer} {
                        lappend boxes [list [expr {$x + [$enclosure xMin]}] [expr {$y + [$enclosure yMin]}] \
                            [expr {$x + [$enclosure xMax]}] [expr {$y + [$enclosure yMax]}]]
                    }
                }
                if {$current eq [$via getBottomLayer]} {
                    set current [$via getTopLayer]
                } else {
                    set current [$via getBottomLayer]
                }
            } \
            $odb::dbWireDecoder_RECT {
                # A patch's offsets come back as a list only where the Tcl
                # binding returns them (not in openroad's own), so a patch that
                # can't be read stops the run instead of being left out
                if {$current eq $layer} {
                    if {[catch {$decoder getRect} offsets] || [llength $offsets] != 4} {
                        error "pin stubs: the M1 patch of [$net getName] can't be read"
                    }
                    lassign $last x y
                    lassign $offsets dx0 dy0 dx1 dy1
                    lappend boxes [list [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
                }
            }
    }
    return $boxes
}

# M1 rectangles of an instance's pin, as placed
proc pin_rects {iterm layer} {
    set inst [$iterm getInst]
    set rects {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
            if {[$geometry getTechLayer] ne $layer} continue
            set rect [odb::Rect]
            $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
            [$inst getTransform] apply $rect
            lappend rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    return $rects
}

# Stubs of a pin whose free part (outside the pin's other rectangles) is at
# least one M1 width long. Each item is {stub across free0 free1}, where
# across tells a stub that runs along y and free0 and free1 end the free part
# along the stub.
proc pin_stubs {rects width} {
    set stubs {}
    foreach stub $rects {
        lassign $stub x0 y0 x1 y1
        if {$y1 - $y0 == $width && $x1 - $x0 > $width} {
            set across 0
        } elseif {$x1 - $x0 == $width && $y1 - $y0 > $width} {
            set across 1
        } else {
            continue
        }
        lassign [turn_box $stub $across] x0 y0 x1 y1

        set free0 $x0
        set free1 $x1
        foreach rect $rects {
            if {$rect eq $stub} continue
            lassign [turn_box $rect $across] rx0 ry0 rx1 ry1
            if {$ry0 > $y0 || $ry1 < $y1} continue
            if {$rx0 <= $free0 && $rx1 > $free0} {
                set free0 [expr {min($rx1, $free1)}]
            }
            if {$rx1 >= $free1 && $rx0 < $free1} {
                set free1 [expr {max($rx0, $free0)}]
            }
        }
        if {$free1 - $free0 >= $width} {
            lappend stubs [list $stub $across $free0 $free1]
        }
    }
    return $stubs
}

# The boxes beside a stub's free part, one M1 width deep
proc stub_sides {stub across free0 free1 width} {
    lassign [turn_box $stub $across] x0 y0 x1 y1
    return [list [turn_box [list $free0 $y1 $free1 [expr {$y1 + $width}]] $across] \
                 [turn_box [list $free0 [expr {$y0 - $width}] $free1 $y0] $across]]
}

# Where the rest of the pin leaves a stub to one side only, the box on the
# other side. A crossing needs metal on both sides, so that box alone keeps
# the route off, and the pin can still be reached from its inner side. A
# stub that the pin leaves to both sides or to none gets both boxes.
proc stub_outer_sides {rects stub across free0 free1 width} {
    lassign [turn_box $stub $across] x0 y0 x1 y1
    set above 0
    set below 0
    foreach rect $rects {
        if {$rect eq $stub} continue
        lassign [turn_box $rect $across] rx0 ry0 rx1 ry1
        if {$rx1 < $x0 || $rx0 > $x1 || $ry1 < $y0 || $ry0 > $y1} continue
        set above [expr {max($above, $ry1 - $y1)}]
        set below [expr {max($below, $y0 - $ry0)}]
    }
    lassign [stub_sides $stub $across $free0 $free1 $width] above_side below_side
    if {$above > $below} {
        return [list $below_side]
    } elseif {$below > $above} {
        return [list $above_side]
    }
    return [list $above_side $below_side]
}

# Every stub with the net's M1 on both sides of its free part along at least
# one M1 width, which is the size of a contact. Each item is {net instance pin
# stub sides}, where sides holds the two boxes beside the free part.
proc crossed_stubs {block} {
    set layer [[[ord::get_db] getTech] findLayer M1]
    set width [$layer getWidth]
    set found {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wires [net_m1_boxes $net $layer]
        if {![llength $wires]} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            foreach item [pin_stubs [pin_rects $iterm $layer] $width] {
                lassign $item stub across free0 free1
                lassign [turn_box $stub $across] x0 y0 x1 y1

                set near {}
                foreach box $wires {
                    lassign [turn_box $box $across] bx0 by0 bx1 by1
                    if {$bx1 > $free0 && $bx0 < $free1 && $by0 <= $y1 && $by1 >= $y0} {
                        lappend near [list $bx0 $by0 $bx1 $by1]
                    }
                }
                if {![llength $near]} continue

                # Longest run of columns with net metal both beyond y1 and below y0
                set run 0
                set longest 0
                for {set x $free0} {$x < $free1} {incr x} {
                    set above 0
                    set below 0
                    foreach box $near {
                        lassign $box bx0 by0 bx1 by1
                        if {$bx0 <= $x && $x < $bx1} {
                            if {$by0 <= $y1 && $by1 > $y1} {
                                set above 1
                            }
                            if {$by0 < $y0 && $by1 >= $y0} {
                                set below 1
                            }
                        }
                    }
                    if {$above && $below} {
                        incr run
                    } else {
                        set run 0
                    }
                    set longest [expr {max($longest, $run)}]
                }
                if {$longest < $width} continue

                lappend found [list $net $inst [[$iterm getMTerm] getName] $stub \
                    [stub_sides $stub $across $free0 $free1 $width]]
            }
        }
    }
    return $found
}

# ECO step before detailed routing: block M1 beside each crossed stub and take
# the wires of the stubs' nets, which the router then joins again. Returns the
# blockages, for release_stubs after routing.
#
# With guard "pin", M1 is blocked on the outer side only, but of every stub of
# the crossed pin that runs the same way. A pin with two stubs joined by a bar
# otherwise has its net move to the other stub, and blockages on the inner
# sides would leave no room for a via on the bar.
#
# With guard "pin", earlier is a list of {iterm direction} of pins crossed
# in earlier rounds. They are guarded again, so that a route taken up around
# a router marker cannot cross them anew. The list grows with this round's
# pins and is returned third.
proc block_crossed_stubs {block stage {guard sides} {earlier {}}} {
    set m1 [[[ord::get_db] getTech] findLayer M1]
    set width [$m1 getWidth]
    set blockages {}
    set nets {}
    set guarded {}
    set stubs [crossed_stubs $block]
    foreach stub $stubs {
        lassign $stub net inst pin box sides
        puts "$stage: [$net getName] crosses pin $pin of [$inst getName] ([[$inst getMaster] getName] [$inst getOrient]) at $box"
        if {$guard eq "pin"} {
            lassign $box x0 y0 x1 y1
            set item [list [$inst findITerm $pin] [expr {$x1 - $x0 == $width}]]
            set sides {}
            if {$item ni $guarded} {
                lappend guarded $item
            }
        }
        foreach side $sides {
            lappend blockages [odb::dbObstruction_create $block $m1 {*}$side]
        }
        if {$net ni $nets} {
            lappend nets $net
            odb::dbWire_destroy [$net getWire]
        }
    }
    foreach item $earlier {
        if {$item ni $guarded} {
            lappend guarded $item
        }
    }
    foreach item $guarded {
        lassign $item iterm direction
        set rects [pin_rects $iterm $m1]
        foreach stub [pin_stubs $rects $width] {
            lassign $stub other across free0 free1
            if {$across == $direction} {
                foreach side [stub_outer_sides $rects $other $across $free0 $free1 $width] {
                    lappend blockages [odb::dbObstruction_create $block $m1 {*}$side]
                }
            }
        }
    }
    puts "$stage: [llength $stubs] pin stubs crossed by their own net, [llength $nets] nets to route again"
    return [list $blockages [llength $nets] $guarded]
}

# After routing: the blockages go, and no stub may still be crossed
proc release_stubs {block blockages stage} {
    foreach blockage $blockages {
        odb::dbObstruction_destroy $blockage
    }
    set stubs [crossed_stubs $block]
    foreach stub $stubs {
        lassign $stub net inst pin box
        puts "$stage: still crossed: [$net getName] at pin $pin of [$inst getName] ([[$inst getMaster] getName] [$inst getOrient]) at $box"
    }
    if {[llength $stubs] > 0} {
        error "$stage: [llength $stubs] pin stubs still crossed by their own net after routing"
    }
}
