source $::env(BLOCK_DIR)/setup.tcl
set build_dir $::env(BUILD_DIR)
set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir

read_db $build_dir/6_final.odb
set block [ord::get_db_block]
set technology [ord::get_db_tech]
set dbu_per_micron [$technology getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

proc lef_number {dbu} {
    global dbu_per_micron
    set text [format %.3f [expr {double($dbu) / $dbu_per_micron}]]
    return [regsub {\.?0+$} $text ""]
}

proc lef_rect {box} {
    return "RECT [join [lmap value $box { lef_number $value }]] ;"
}

# pieces of a rectangle list that lie outside one hole; the cut runs first across the hole's short
# side, so a row of pin holes along an edge leaves one large piece and a strip between the pins
proc subtract_box {pieces hole} {
    lassign $hole hx0 hy0 hx1 hy1
    set result {}
    foreach piece $pieces {
        lassign $piece x0 y0 x1 y1
        if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
            lappend result $piece
            continue
        }
        set cx0 [expr {max($x0, $hx0)}]
        set cx1 [expr {min($x1, $hx1)}]
        set cy0 [expr {max($y0, $hy0)}]
        set cy1 [expr {min($y1, $hy1)}]
        if {$hx1 - $hx0 >= $hy1 - $hy0} {
            if {$x0 < $cx0} { lappend result [list $x0 $y0 $cx0 $y1] }
            if {$cx1 < $x1} { lappend result [list $cx1 $y0 $x1 $y1] }
            if {$y0 < $cy0} { lappend result [list $cx0 $y0 $cx1 $cy0] }
            if {$cy1 < $y1} { lappend result [list $cx0 $cy1 $cx1 $y1] }
        } else {
            if {$y0 < $cy0} { lappend result [list $x0 $y0 $x1 $cy0] }
            if {$cy1 < $y1} { lappend result [list $x0 $cy1 $x1 $y1] }
            if {$x0 < $cx0} { lappend result [list $x0 $cy0 $cx0 $cy1] }
            if {$cx1 < $x1} { lappend result [list $cx1 $cy0 $x1 $cy1] }
        }
    }
    return $result
}

# signal pins, with the shapes that the floorplan placed
set pin_text {}
set access_holes {}
set supply_nets {}
set bterms {}
foreach bterm [$block getBTerms] {
    dict set bterms [$bterm getName] $bterm
}
foreach name [lsort -dictionary [dict keys $bterms]] {
    set bterm [dict get $bterms $name]
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_nets $name
        continue
    }
    lappend pin_text "  PIN $name" "    DIRECTION [$bterm getIoType] ;" "    USE [$bterm getSigType] ;" "    PORT"
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            lappend pin_text "      LAYER [$layer getName] ;" "        [lef_rect $rect]"

            # the obstruction on the pin layer stops one spacing short of the pin on every side,
            # so the chip's router reaches the pin from the die edge
            set clearance [$layer getSpacing]
            dict lappend access_holes [$layer getName] [list \
                [expr {max([lindex $rect 0] - $clearance, [lindex $die_box 0])}] \
                [expr {max([lindex $rect 1] - $clearance, [lindex $die_box 1])}] \
                [expr {min([lindex $rect 2] + $clearance, [lindex $die_box 2])}] \
                [expr {min([lindex $rect 3] + $clearance, [lindex $die_box 3])}]]
        }
    }
    lappend pin_text "    END" "  END $name"
}

# supply pins are the M9 straps over their full length, where the chip's feed points land
foreach name $supply_nets {
    set net [[dict get $bterms $name] getNet]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $supply_pin_layer} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    if {[llength $straps] == 0} {
        error "$name has no strap on $supply_pin_layer"
    }
    lappend pin_text "  PIN $name" "    DIRECTION INOUT ;" "    USE [$net getSigType] ;" "    PORT" "      LAYER $supply_pin_layer ;"
    foreach strap [lsort -integer -index 0 $straps] {
        lappend pin_text "        [lef_rect $strap]"
    }
    lappend pin_text "    END" "  END $name"
}

# reserved M7 bands, as the floorplan's routing blockages
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
        lappend bands [list [$box xMin] [$die yMin] [$box xMax] [$die yMax]]
    }
}
if {[llength $bands] == 0} {
    error "the database has no reserved M7 band"
}

# obstructions cover every routing layer below the supply pin layer over the whole die, less the pin
# access on the pin layers and the reserved bands on M7. The supply pin layer keeps only its straps.
set top_level [[$technology findLayer $supply_pin_layer] getRoutingLevel]
set obstruction_text {}
foreach layer [$technology getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $top_level} {
        continue
    }
    set name [$layer getName]
    set pieces [list $die_box]
    set holes [expr {[dict exists $access_holes $name] ? [dict get $access_holes $name] : {}}]
    if {$name eq "M7"} {
        set holes [concat $holes $bands]
    }
    foreach hole $holes {
        set pieces [subtract_box $pieces $hole]
    }
    lappend obstruction_text "    LAYER $name ;"
    foreach piece [lsort -integer -index 1 [lsort -integer -index 0 $pieces]] {
        lappend obstruction_text "      [lef_rect $piece]"
    }
}

set lef [open $out_dir/$design_name.lef.tmp w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "UNITS"
puts $lef "  DATABASE MICRONS $dbu_per_micron ;"
puts $lef "END UNITS"
puts $lef ""
puts $lef "MACRO $design_name"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $design_name 0 0 ;"
puts $lef "  SIZE [lef_number [$die dx]] BY [lef_number [$die dy]] ;"
puts $lef "  SYMMETRY X Y ;"
puts $lef [join $pin_text "\n"]
puts $lef "  OBS"
puts $lef [join $obstruction_text "\n"]
puts $lef "  END"
puts $lef "END $design_name"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
file rename -force $out_dir/$design_name.lef.tmp $out_dir/$design_name.lef

puts "[llength [$block getBTerms]] pins, [llength $bands] M7 bands left open, written to $out_dir/$design_name.lef"
