# the tie nets of the revision bits are drawn by the flow and held as special wiring while the routers
# run, so that no router moves them; the final database carries them as ordinary routed wiring of the
# same shapes, since extraction reads ordinary wiring only
proc revision_tie_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\[ [ \\] ]} [$inst getName]]
        if {![regexp {u_revision_bit\.u_tie_(high|low)$} $name]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    return $nets
}

# each bit's cells, and the box that they cover
proc revision_groups {} {
    set groups {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\[ [ \\] ]} [$inst getName]]
        if {[regexp {^(.*u_revision_bit)\.(u_tie_high|u_tie_low|u_driver)$} $name -> path cell]} {
            dict set groups $path $cell $inst
        }
    }
    return $groups
}

proc revision_group_box {cells} {
    set box {}
    dict for {cell inst} $cells {
        set bbox [$inst getBBox]
        if {$box eq ""} {
            set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
        } else {
            set box [list [expr {min([lindex $box 0], [$bbox xMin])}] [expr {min([lindex $box 1], [$bbox yMin])}] \
                [expr {max([lindex $box 2], [$bbox xMax])}] [expr {max([lindex $box 3], [$bbox yMax])}]]
        }
    }
    return $box
}

# the M2 routing obstructions in the gaps, one per bit
proc revision_gap_obstructions {} {
    set m2 [[[ord::get_db] getTech] findLayer M2]
    set found {}
    set groups [revision_groups]
    foreach obstruction [[ord::get_db_block] getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $m2} {
            continue
        }
        dict for {path cells} $groups {
            lassign [revision_group_box $cells] x0 y0 x1 y1
            if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
                lappend found $obstruction
            }
        }
    }
    return $found
}

# special wiring to routed wiring: each box becomes a path with no end extension, and each via hangs
# from a junction at its center. The gap obstructions go, because the routers are done and a sign-off
# check takes a routing obstruction that touches routed wiring as a short.
proc revision_wiring_routed {} {
    foreach obstruction [revision_gap_obstructions] {
        odb::dbObstruction_destroy $obstruction
    }
    foreach net [revision_tie_nets] {
        if {[llength [$net getSWires]] == 0} {
            continue
        }
        set vias {}
        set boxes {}
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    if {[$sbox getTechVia] eq "NULL"} {
                        error "[$net getName] has a block via, which the conversion does not take"
                    }
                    lappend vias [list [$sbox getTechVia] [expr {([$sbox xMin] + [$sbox xMax]) / 2}] \
                        [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
                } else {
                    lappend boxes [list [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
            }
            odb::dbSWire_destroy $swire
        }
        if {[$net getWire] ne "NULL"} {
            error "[$net getName] has both special and routed wiring"
        }
        $net clearSpecial

        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        set junctions {}
        foreach box $boxes {
            lassign $box layer x0 y0 x1 y1
            $encoder newPath $layer ROUTED
            if {$x1 - $x0 >= $y1 - $y0} {
                set y [expr {($y0 + $y1) / 2}]
                lappend junctions [list $layer $x0 $y [$encoder addPoint $x0 $y 0]] [list $layer $x1 $y [$encoder addPoint $x1 $y 0]]
            } else {
                set x [expr {($x0 + $x1) / 2}]
                lappend junctions [list $layer $x $y0 [$encoder addPoint $x $y0 0]] [list $layer $x $y1 [$encoder addPoint $x $y1 0]]
            }
        }
        foreach item $vias {
            lassign $item via x y
            set junction ""
            foreach point $junctions {
                lassign $point layer px py id
                if {$px == $x && $py == $y && ($layer eq [$via getTopLayer] || $layer eq [$via getBottomLayer])} {
                    set junction $id
                }
            }
            if {$junction ne ""} {
                $encoder newPath $junction ROUTED
            } else {
                $encoder newPath [$via getBottomLayer] ROUTED
                $encoder addPoint $x $y
            }
            $encoder addTechVia $via
        }
        $encoder end
    }
}

# routed wiring to special wiring, shape by shape, for the edits and checks that read the tie nets
# as boxes and vias, with the gap obstruction between the idle stub and the driver's input again
proc revision_wiring_special {} {
    revision_wiring_special_nets
    set technology [[ord::get_db] getTech]
    set m2 [$technology findLayer M2]
    foreach box [[$technology findVia VIA12] getBoxes] {
        if {[$box getTechLayer] eq $m2} {
            set pad [$box xMax]
        }
    }
    if {[llength [revision_gap_obstructions]] > 0} {
        return
    }
    dict for {path cells} [revision_groups] {
        if {![dict exists $cells u_driver] || ![dict exists $cells u_tie_high] || ![dict exists $cells u_tie_low]} {
            continue
        }
        set input [[dict get $cells u_driver] findITerm A]
        set idle ""
        foreach {cell pin} {u_tie_high H u_tie_low L} {
            set net [[[dict get $cells $cell] findITerm $pin] getNet]
            if {$net ne "NULL" && $net ne [$input getNet]} {
                set idle $net
            }
        }
        set stub {}
        if {$idle ne ""} {
            foreach swire [$idle getSWires] {
                foreach sbox [$swire getWires] {
                    if {![$sbox isVia] && [$sbox getTechLayer] eq $m2} {
                        set stub [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                    }
                }
            }
        }
        set input_x ""
        foreach shape [$input getGeometries] {
            lassign $shape layer rect
            if {[$layer getName] eq "M1" && ($input_x eq "" || [$rect dy] > $bar_height)} {
                set input_x [expr {([$rect xMin] + [$rect xMax]) / 2}]
                set bar_height [$rect dy]
            }
        }
        if {$stub eq "" || $input_x eq ""} {
            continue
        }
        lassign $stub x0 y0 x1 y1
        if {$x1 < $input_x} {
            odb::dbObstruction_create [ord::get_db_block] $m2 $x1 $y0 [expr {$input_x - $pad}] $y1
        } else {
            odb::dbObstruction_create [ord::get_db_block] $m2 [expr {$input_x + $pad}] $y0 $x0 $y1
        }
    }
}

proc revision_wiring_special_nets {} {
    set path_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
    set point_ops [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
    foreach net [revision_tie_nets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set vias {}
        set boxes {}
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set previous {}
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op in $path_ops} {
                set previous {}
            } elseif {$op in $point_ops} {
                set layer [$decoder getLayer]
                set half [expr {[$layer getWidth] / 2}]
                if {$op == $odb::dbWireDecoder_POINT_EXT} {
                    lassign [$decoder getPoint_ext] x y ext
                } else {
                    lassign [$decoder getPoint] x y
                    set ext $half
                }
                if {$previous ne "" && [lindex $previous 0] eq $layer} {
                    lassign $previous -> px py pext
                    if {$py == $y} {
                        set left [expr {$px < $x ? $px - $pext : $x - $ext}]
                        set right [expr {$px < $x ? $x + $ext : $px + $pext}]
                        lappend boxes [list $layer $left [expr {$y - $half}] $right [expr {$y + $half}]]
                    } else {
                        set bottom [expr {$py < $y ? $py - $pext : $y - $ext}]
                        set top [expr {$py < $y ? $y + $ext : $py + $pext}]
                        lappend boxes [list $layer [expr {$x - $half}] $bottom [expr {$x + $half}] $top]
                    }
                }
                set previous [list $layer $x $y $ext]
            } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
                lassign [$decoder getPoint] x y
                lappend vias [list [$decoder getTechVia] $x $y]
                set previous [list [$decoder getLayer] $x $y 0]
            } elseif {$op == $odb::dbWireDecoder_VIA} {
                error "[$net getName] has a block via, which the conversion does not take"
            } elseif {$op == $odb::dbWireDecoder_RECT} {
                lassign [$decoder getRect] x0 y0 x1 y1
                lassign [$decoder getPoint] x y
                lappend boxes [list [$decoder getLayer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
            }
        }
        odb::dbWire_destroy $wire
        $net setSpecial
        set swire [odb::dbSWire_create $net FIXED]
        foreach item $vias {
            lassign $item via x y
            odb::dbSBox_create $swire $via $x $y NONE
        }
        foreach box $boxes {
            odb::dbSBox_create $swire {*}$box NONE
        }
    }
}
