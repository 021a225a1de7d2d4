source $::env(FLOW_DIR)/lib/revision_wiring.tcl

# a revision bit flips on M2 alone: the driver's input goes over to the idle tie's net, the bridge
# goes from the driving tie to the idle one, and the tie that drove keeps a stub that stops where the
# idle stub stopped, mirrored about the input. Every V1 stays where it is, and the M2 routing
# obstruction moves to the new gap.
proc revision_cell {path name} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $path.$name]]
    if {$inst eq "NULL"} {
        error "no cell $path.$name in the database"
    }
    return $inst
}

# V1 centers and M2 boxes of a tie net's special wiring
proc revision_shapes {net} {
    if {![$net isSpecial] || [$net getWire] ne "NULL"} {
        error "[$net getName] is not held as special wiring alone"
    }
    set vias {}
    set wires {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M1" || [[$via getTopLayer] getName] ne "M2"} {
                    error "[$net getName] has a via other than V1"
                }
                lappend vias [list $via [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
            } elseif {[[$sbox getTechLayer] getName] eq "M2"} {
                lappend wires [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            } else {
                error "[$net getName] has wiring on [[$sbox getTechLayer] getName]"
            }
        }
    }
    return [list $vias $wires]
}

proc pin_holds {iterm x y} {
    foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        if {[$layer getName] eq "M1" && $x >= [$rect xMin] && $x <= [$rect xMax] && $y >= [$rect yMin] && $y <= [$rect yMax]} {
            return 1
        }
    }
    return 0
}

proc redraw_tie_net {net vias boxes} {
    set m2 [[[ord::get_db] getTech] findLayer M2]
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    set swire [odb::dbSWire_create $net FIXED]
    foreach item $vias {
        odb::dbSBox_create $swire {*}$item NONE
    }
    foreach box $boxes {
        odb::dbSBox_create $swire $m2 {*}$box NONE
    }
}

proc flip_revision_bit {path log} {
    set block [ord::get_db_block]
    set m2 [[[ord::get_db] getTech] findLayer M2]
    set high [revision_cell $path u_tie_high]
    set driver [revision_cell $path u_driver]
    set low [revision_cell $path u_tie_low]
    set input [$driver findITerm A]
    set high_pin [$high findITerm H]
    set low_pin [$low findITerm L]
    if {[$input getNet] eq [$high_pin getNet]} {
        lassign [list $high_pin $low_pin high low] from_pin to_pin from to
    } elseif {[$input getNet] eq [$low_pin getNet]} {
        lassign [list $low_pin $high_pin low high] from_pin to_pin from to
    } else {
        error "the driver of $path is on neither tie"
    }
    set from_net [$from_pin getNet]
    set to_net [$to_pin getNet]
    lassign [revision_shapes $from_net] from_vias from_wires
    lassign [revision_shapes $to_net] to_vias to_wires

    # the three V1s and the old bridge and stub
    set from_via ""
    set input_via ""
    foreach item $from_vias {
        lassign $item via x y
        if {[pin_holds $from_pin $x $y]} {
            set from_via $item
        } elseif {[pin_holds $input $x $y]} {
            set input_via $item
        }
    }
    set to_via ""
    foreach item $to_vias {
        lassign $item via x y
        if {[pin_holds $to_pin $x $y]} {
            set to_via $item
        }
    }
    if {$from_via eq "" || $input_via eq "" || $to_via eq "" || [llength $from_vias] != 2 || [llength $to_vias] != 1 ||
        [llength $from_wires] != 1 || [llength $to_wires] != 1} {
        error "$path does not hold a V1 on each tie and on the input, one bridge and one stub"
    }
    lassign $input_via via input_x track
    set from_x [lindex $from_via 1]
    set to_x [lindex $to_via 1]
    lassign [lindex $to_wires 0] stub_x0 y0 stub_x1 y1
    if {[lindex $from_via 2] != $track || [lindex $to_via 2] != $track || $y0 > $track || $y1 < $track} {
        error "$path wiring is not on one M2 track"
    }

    # the stub's end nearest the input sets the gap that the new stub leaves on the other side
    set reach [expr {$to_x < $input_x ? $input_x - $stub_x1 : $stub_x0 - $input_x}]
    if {$reach <= 0 || $reach >= abs($to_x - $input_x)} {
        error "$path idle stub does not point at the input"
    }
    set toward [expr {$from_x < $input_x ? 1 : -1}]
    set end [expr {$input_x - $toward * $reach}]
    set bridge [list [expr {min($to_x, $input_x)}] $y0 [expr {max($to_x, $input_x)}] $y1]
    set stub [list [expr {min($from_x, $end)}] $y0 [expr {max($from_x, $end)}] $y1]

    # the gap obstruction goes to the other side of the input
    set moved 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $m2 && [$box yMin] == $y0 && [$box yMax] == $y1 &&
            [$box xMin] >= min($to_x, $input_x) && [$box xMax] <= max($to_x, $input_x)} {
            set width [expr {[$box xMax] - [$box xMin]}]
            set x0 [expr {$toward > 0 ? $end : $end - $width}]
            odb::dbObstruction_destroy $obstruction
            odb::dbObstruction_create $block $m2 $x0 $y0 [expr {$x0 + $width}] $y1
            incr moved
        }
    }
    if {$moved != 1} {
        error "$path has $moved M2 obstructions in its gap, not one"
    }

    redraw_tie_net $to_net [list $to_via $input_via] [list $bridge]
    redraw_tie_net $from_net [list $from_via] [list $stub]
    foreach object [list $driver $from_net $to_net] {
        $object setDoNotTouch 0
    }
    $input disconnect
    $input connect $to_net
    foreach object [list $driver $from_net $to_net] {
        $object setDoNotTouch 1
    }
    puts $log [format "%s now on the %s tie: M2 bridge %.3f to %.3f, %s stub %.3f to %.3f, track %.3f um" $path $to \
        [microns [lindex $bridge 0]] [microns [lindex $bridge 2]] $from [microns [lindex $stub 0]] [microns [lindex $stub 2]] \
        [microns $track]]
}

# every bit that differs between the two revisions; the tie nets stay special wiring until the
# caller writes a final database
proc flip_revision {from to log} {
    revision_wiring_special
    for {set bit 0} {$bit < 4} {incr bit} {
        set path u_csr.gen_revision\[$bit\].u_revision_bit
        set input [[revision_cell $path u_driver] findITerm A]
        set high [expr {[$input getNet] eq [[[revision_cell $path u_tie_high] findITerm H] getNet]}]
        if {$high != (($from >> $bit) & 1)} {
            error "bit $bit of the database does not give revision $from"
        }
        if {((($from ^ $to) >> $bit) & 1) != 0} {
            flip_revision_bit $path $log
        }
    }
}
