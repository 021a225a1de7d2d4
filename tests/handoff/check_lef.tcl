source $::env(BLOCK_DIR)/setup.tcl
source $::env(FLOW_DIR)/lib/platform.tcl
set failures {}

proc check {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        lappend failures "$name: $detail"
    }
}

# the first few items of a list, for a message
proc first {items {count 3}} {
    if {[llength $items] == 0} {
        return ""
    }
    return " ([join [lrange $items 0 [expr {$count - 1}]] {, }])"
}

proc give_up {reason} {
    puts "LEF CHECK FAIL: $reason"
    exit 1
}

proc um {dbu} {
    global dbu_per_micron
    return [format %.3f [expr {double($dbu) / $dbu_per_micron}]]
}

proc box_list {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
    return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

proc contains {outer inner} {
    return [expr {[lindex $outer 0] <= [lindex $inner 0] && [lindex $outer 1] <= [lindex $inner 1] &&
        [lindex $outer 2] >= [lindex $inner 2] && [lindex $outer 3] >= [lindex $inner 3]}]
}

proc grow {box amount} {
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 - $amount}] [expr {$y0 - $amount}] [expr {$x1 + $amount}] [expr {$y1 + $amount}]]
}

# the parts of a box that no rectangle of a list covers
proc uncovered {box rects} {
    set pieces [list $box]
    foreach rect $rects {
        if {![overlaps $rect $box]} {
            continue
        }
        lassign $rect hx0 hy0 hx1 hy1
        set next {}
        foreach piece $pieces {
            lassign $piece x0 y0 x1 y1
            if {![overlaps $rect $piece]} {
                lappend next $piece
                continue
            }
            set cx0 [expr {max($x0, $hx0)}]
            set cx1 [expr {min($x1, $hx1)}]
            if {$x0 < $cx0} { lappend next [list $x0 $y0 $cx0 $y1] }
            if {$cx1 < $x1} { lappend next [list $cx1 $y0 $x1 $y1] }
            if {$y0 < $hy0} { lappend next [list $cx0 $y0 $cx1 $hy0] }
            if {$hy1 < $y1} { lappend next [list $cx0 $hy1 $cx1 $y1] }
        }
        set pieces $next
        if {[llength $pieces] == 0} {
            break
        }
    }
    return $pieces
}

proc read_numbers {path} {
    if {![file readable $path]} {
        give_up "$path is missing"
    }
    set file [open $path]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    return $lines
}

# inputs
set lef_path $::env(CHECK_LEF)
set report_dir $::env(CHECK_REPORTS)
foreach path [list $lef_path $::env(CHECK_DB)] {
    if {![file readable $path]} {
        give_up "$path is missing"
    }
}
set design_db [odb::dbDatabase_create]
odb::read_db $design_db $::env(CHECK_DB)
set block [[$design_db getChip] getBlock]
set design_tech [$design_db getTech]
set dbu_per_micron [$design_tech getDbUnitsPerMicron]

set floorplan {}
foreach line [read_numbers $report_dir/floorplan.txt] {
    if {[regexp {^(die_um|core_um) ([0-9. ]+)$} $line -> key values]} {
        dict set floorplan $key [lmap value $values { expr {round($value * $dbu_per_micron)} }]
    } elseif {![regexp {^(die_estimate_um|core_size_um|cell_area_um2|macro_area_um2|utilization_pct|macro) } $line]} {
        give_up "floorplan.txt: line not understood: $line"
    }
}
if {![dict exists $floorplan die_um] || ![dict exists $floorplan core_um]} {
    give_up "floorplan.txt gives no die or core"
}
lassign [dict get $floorplan die_um] die_width die_height
set die_box [list 0 0 $die_width $die_height]
set core_box [dict get $floorplan core_um]

set bands {}
foreach line [read_numbers $report_dir/m7_bands.txt] {
    if {[string index $line 0] eq "#"} {
        continue
    }
    if {![regexp {^([0-9.]+) ([0-9.]+)$} $line -> x0 x1]} {
        give_up "m7_bands.txt: line not understood: $line"
    }
    lappend bands [list [expr {round($x0 * $dbu_per_micron)}] 0 [expr {round($x1 * $dbu_per_micron)}] $die_height]
}
if {[llength $bands] == 0} {
    give_up "m7_bands.txt lists no band"
}

# the lef read into a scratch database on top of the kit's technology; the reader's errors come
# back as messages in its log, not as a tcl error
set technology_lef [lindex [lef_files {} {}] 0]
read_lef $technology_lef
set reader_log ""
with_output_to_variable reader_log [list read_lef $lef_path]
set reader_problems [regexp -all -inline -line {^.*(WARNING|ERROR).*$} $reader_log]
set master [[ord::get_db] findMaster $design_name]
if {$master eq "NULL"} {
    give_up "the lef reader gave no macro $design_name[first $reader_problems 1]"
}
check lef_reader [expr {[llength $reader_problems] == 0}] \
    "macro $design_name read, [llength $reader_problems] reader warnings or errors[first $reader_problems 1]"

# the parser must have taken every pin and rectangle of the text
set text_pins 0
set text_obstructions 0
set in_obstructions 0
set file [open $lef_path]
foreach line [split [read $file] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        PIN { incr text_pins }
        OBS { set in_obstructions 1 }
        END { set in_obstructions 0 }
        RECT { incr text_obstructions $in_obstructions }
    }
}
close $file
set mterms [$master getMTerms]
check lef_text [expr {$text_pins == [llength $mterms] && $text_obstructions == [llength [$master getObstructions]]}] \
    "$text_pins pins and $text_obstructions obstruction rectangles in the text, [llength $mterms] and [llength [$master getObstructions]] read"

# outline
set lef_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
if {$lef_dbu != $dbu_per_micron} {
    give_up "lef units $lef_dbu per um against $dbu_per_micron in the database"
}
lassign [$master getOrigin] origin_x origin_y
check size [expr {[$master getWidth] == $die_width && [$master getHeight] == $die_height && $origin_x == 0 && $origin_y == 0}] \
    "SIZE [um [$master getWidth]] BY [um [$master getHeight]], die [um $die_width] x [um $die_height] um in the floorplan report"
set symmetry {}
foreach {axis method} {X getSymmetryX Y getSymmetryY R90 getSymmetryR90} {
    if {[$master $method]} {
        lappend symmetry $axis
    }
}
check class [expr {[$master getType] eq "BLOCK" && $symmetry eq {X Y}}] \
    "CLASS [$master getType], SYMMETRY [expr {[llength $symmetry] ? $symmetry : "none"}], for R0, MX, MY and R180 alone"

# lef pins by name
set lef_pins {}
foreach mterm $mterms {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq "NULL"} {
                continue
            }
            lappend shapes [list [[$box getTechLayer] getName] {*}[box_list $box]]
        }
    }
    dict set lef_pins [$mterm getName] [dict create io [$mterm getIoType] use [$mterm getSigType] shapes [lsort $shapes]]
}

# obstructions by layer, largest first, so that most shapes find their cover at once
set sized {}
foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq "NULL"} {
        continue
    }
    lassign [box_list $box] x0 y0 x1 y1
    dict lappend sized [[$box getTechLayer] getName] [list [expr {double($x1 - $x0) * ($y1 - $y0)}] [list $x0 $y0 $x1 $y1]]
}
set obstructions {}
foreach layer [dict keys $sized] {
    dict set obstructions $layer [lmap entry [lsort -real -decreasing -index 0 [dict get $sized $layer]] { lindex $entry 1 }]
}
proc layer_obstructions {layer} {
    global obstructions
    return [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
}

# signal pins against the database and the floorplan's pin groups
set edge_layers [dict create west [dict get $pin_layers horizontal] east [dict get $pin_layers horizontal] \
    north [dict get $pin_layers vertical] south [dict get $pin_layers vertical]]
set pin_counts {}
set mismatched {}
set misplaced {}
set signal_count 0
set design_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    dict set design_pins $name 1
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_count
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] {*}[box_list $box]]
        }
    }
    if {![dict exists $lef_pins $name]} {
        lappend mismatched "$name missing"
        continue
    }
    set pin [dict get $lef_pins $name]
    if {[dict get $pin shapes] ne [lsort $shapes] || [dict get $pin io] ne [$bterm getIoType] || [dict get $pin use] ne "SIGNAL"} {
        lappend mismatched "$name differs"
        continue
    }

    set expected ""
    foreach {edge span patterns} $pin_groups {
        foreach pattern $patterns {
            if {$expected eq "" && [string match $pattern $name]} {
                set expected [list $edge {*}$span]
            }
        }
    }
    foreach shape [dict get $pin shapes] {
        lassign $shape layer x0 y0 x1 y1
        set edges {}
        if {$x0 == 0} { lappend edges west }
        if {$x1 == $die_width} { lappend edges east }
        if {$y1 == $die_height} { lappend edges north }
        if {$y0 == 0} { lappend edges south }
        set edge [join $edges ,]
        dict incr pin_counts "$edge $layer"
        lassign $expected side low high
        set along [expr {$side in {west east} ? ($y0 + $y1) / 2.0 / $die_height : ($x0 + $x1) / 2.0 / $die_width}]
        if {$expected eq "" || $edge ne $side || $layer ne [dict get $edge_layers $side] || $along < $low || $along > $high} {
            lappend misplaced "$name ($edge $layer [format %.3f $along])"
        }
    }
}
set extra {}
foreach name [dict keys $lef_pins] {
    if {![dict exists $design_pins $name]} {
        lappend extra $name
    }
}
check pin_shapes [expr {[llength $mismatched] + [llength $extra] == 0}] \
    "$signal_count signal pins of the database, [llength $mismatched] missing or different in the lef[first $mismatched], [llength $extra] extra[first $extra]"
check pin_edges [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] pins off the edge, layer or span of their floorplan pin group[first $misplaced]"
foreach key [lsort [dict keys $pin_counts]] {
    puts "  pins on $key: [dict get $pin_counts $key]"
}

# supply pins: the M9 straps over their full length
set supply_targets {VDD {POWER 7} VSS {GROUND 8}}
set strap_width 1.6
set strap_pitch 12.288
foreach {net_name target} $supply_targets {
    lassign $target use count
    set net [$block findNet $net_name]
    set straps {}
    if {$net ne "NULL"} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq $supply_pin_layer} {
                    lappend straps [list $supply_pin_layer {*}[box_list $box]]
                }
            }
        }
    }
    set ok [expr {[dict exists $lef_pins $net_name] && [llength $straps] == $count}]
    set detail "no $net_name pin or [llength $straps] straps in the database"
    if {$ok} {
        set pin [dict get $lef_pins $net_name]
        set shapes [dict get $pin shapes]
        set xs [lsort -integer [lmap shape $shapes { lindex $shape 1 }]]
        set pitches [lmap a [lrange $xs 0 end-1] b [lrange $xs 1 end] { um [expr {$b - $a}] }]
        set widths [lsort -unique [lmap shape $shapes { um [expr {[lindex $shape 3] - [lindex $shape 1]}] }]]
        set full_height 1
        foreach shape $shapes {
            if {[lindex $shape 2] > [lindex $core_box 1] || [lindex $shape 4] < [lindex $core_box 3]} {
                set full_height 0
            }
        }
        set ok [expr {[dict get $pin use] eq $use && [dict get $pin io] eq "INOUT" && $shapes eq [lsort $straps] &&
            $widths eq [format %.3f $strap_width] && [lsort -unique $pitches] eq [format %.3f $strap_pitch] && $full_height}]
        set detail "USE [dict get $pin use], [llength $shapes] shapes on [lsort -unique [lmap shape $shapes { lindex $shape 0 }]],\
            width $widths um, pitch [lsort -unique $pitches] um, [expr {$full_height ? "over" : "short of"}] the core height,\
            [expr {$shapes eq [lsort $straps] ? "equal to" : "different from"}] the database straps"
    }
    check "supply_$net_name" $ok $detail
}

# pin access: no obstruction on a pin's layer within one spacing of the pin
set blocked {}
foreach {name pin} $lef_pins {
    foreach shape [dict get $pin shapes] {
        set halo [grow [lrange $shape 1 4] [[$design_tech findLayer [lindex $shape 0]] getSpacing]]
        foreach rect [layer_obstructions [lindex $shape 0]] {
            if {[overlaps $halo $rect]} {
                lappend blocked $name
                break
            }
        }
    }
}
set blocked [lsort -unique $blocked]
check pin_access [expr {[llength $blocked] == 0}] \
    "[llength $blocked] of [dict size $lef_pins] pins with an obstruction on their layer within one spacing[first $blocked]"

# obstructions over the core on every layer below M7
foreach layer {M1 M2 M3 M4 M5 M6} {
    set rects [layer_obstructions $layer]
    set open [uncovered $core_box $rects]
    check "obstruction_$layer" [expr {[llength $rects] > 0 && [llength $open] == 0}] \
        "[llength $rects] rectangles, [llength $open] pieces of the core left open[first $open 2]"
}

# the reserved M7 bands open over the full height, nothing of the block's in them
set open_bands 0
set band_problems {}
set index 0
foreach band $bands {
    set hits {}
    foreach rect [layer_obstructions M7] {
        if {[overlaps $rect $band]} {
            lappend hits "an obstruction at [lmap value $rect { um $value }]"
        }
    }
    foreach {name pin} $lef_pins {
        foreach shape [dict get $pin shapes] {
            if {[lindex $shape 0] eq "M7" && [overlaps [lrange $shape 1 4] $band]} {
                lappend hits "pin $name"
            }
        }
    }
    if {[llength $hits] == 0} {
        incr open_bands
    } else {
        lappend band_problems "band $index ([um [lindex $band 0]] to [um [lindex $band 2]] um) is obstructed on M7 by [lindex $hits 0]"
    }
    incr index
}
set design_bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
        lappend design_bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set design_bands [lsort -integer -index 0 $design_bands]
check m7_bands_listed [expr {$design_bands eq $bands}] \
    "[llength $bands] bands in m7_bands.txt, [llength $design_bands] M7 routing blockages in the database"
check m7_bands_open [expr {[llength $band_problems] == 0}] \
    "$open_bands of [llength $bands] bands open over the full height[expr {[llength $band_problems] ? ", [lindex $band_problems 0]" : ""}]"

# every shape of the block is under an obstruction or a pin of its own net on its layer
set layer_levels {}
foreach layer [$design_tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        dict set layer_levels [$layer getName] [$layer getRoutingLevel]
    }
}
set pin_halos {}
foreach {name pin} $lef_pins {
    foreach shape [dict get $pin shapes] {
        set layer [lindex $shape 0]
        dict lappend pin_halos "$name $layer" [grow [lrange $shape 1 4] [[$design_tech findLayer $layer] getSpacing]]
    }
}
set exposed {}
set shape_counts {}
proc hold_shape {layer box net_name what} {
    global exposed shape_counts pin_halos
    dict incr shape_counts $layer
    set rects [layer_obstructions $layer]
    foreach rect $rects {
        if {[contains $rect $box]} {
            return
        }
    }
    set open [uncovered $box $rects]
    if {[llength $open] > 0 && $net_name ne "" && [dict exists $pin_halos "$net_name $layer"]} {
        foreach piece $open {
            if {[llength [uncovered $piece [dict get $pin_halos "$net_name $layer"]]] > 0} {
                dict lappend exposed $layer "$what at [lmap value $box { um $value }]"
                return
            }
        }
        return
    }
    if {[llength $open] > 0} {
        dict lappend exposed $layer "$what at [lmap value $box { um $value }]"
    }
}

# metal boxes of a via on the routing layers, placed where a shape puts the via's bounding box
proc via_metal {via box} {
    global layer_levels via_memo
    if {![info exists via_memo($via)]} {
        set origin [$via getBBox]
        set via_memo($via) {}
        foreach part [$via getBoxes] {
            set layer [$part getTechLayer]
            if {$layer ne "NULL" && [dict exists $layer_levels [$layer getName]]} {
                lappend via_memo($via) [list [$layer getName] \
                    [expr {[$part xMin] - [$origin xMin]}] [expr {[$part yMin] - [$origin yMin]}] \
                    [expr {[$part xMax] - [$origin xMin]}] [expr {[$part yMax] - [$origin yMin]}]]
            }
        }
    }
    set x [lindex $box 0]
    set y [lindex $box 1]
    return [lmap part $via_memo($via) {
        lassign $part layer x0 y0 x1 y1
        list $layer [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }]
}

# routed wires and vias, and the power grid
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    # a net is named by its port, as the lef names its pins
    set net_name [$net getName]
    foreach bterm [$net getBTerms] {
        set net_name [$bterm getName]
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $path_iterator begin $wire
        while {[$path_iterator getNextPath $path]} {
            while {[$path_iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                if {[$shape isVia]} {
                    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                    foreach part [via_metal $via $box] {
                        hold_shape {*}$part $net_name "via of $net_name"
                    }
                } else {
                    hold_shape [[$shape getTechLayer] getName] $box $net_name "wire of $net_name"
                }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                foreach part [via_metal $via [box_list $box]] {
                    hold_shape {*}$part $net_name "$net_name grid via"
                }
            } else {
                hold_shape [[$box getTechLayer] getName] [box_list $box] $net_name "$net_name grid"
            }
        }
    }
}

# cells and macros by the layers of their masters' pins and obstructions
set master_layers {}
foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    set cell_name [$cell getName]
    if {![dict exists $master_layers $cell_name]} {
        set layers {}
        foreach box [$cell getObstructions] {
            lappend layers [$box getTechLayer]
        }
        foreach mterm [$cell getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend layers [$box getTechLayer]
                }
            }
        }
        set names {}
        foreach layer $layers {
            if {$layer ne "NULL" && [dict exists $layer_levels [$layer getName]]} {
                lappend names [$layer getName]
            }
        }
        dict set master_layers $cell_name [lsort -unique $names]
    }
    foreach layer [dict get $master_layers $cell_name] {
        hold_shape $layer [box_list [$inst getBBox]] "" "cell [$inst getName]"
    }
}
foreach layer [lsort [dict keys $layer_levels]] {
    if {![dict exists $shape_counts $layer]} {
        continue
    }
    set misses [expr {[dict exists $exposed $layer] ? [dict get $exposed $layer] : {}}]
    check "covered_$layer" [expr {[llength $misses] == 0}] \
        "[dict get $shape_counts $layer] block shapes, [llength $misses] outside the obstructions and own pins[first $misses 2]"
}

# obstruction summary
foreach layer [lsort [dict keys $obstructions]] {
    set rects [dict get $obstructions $layer]
    set area 0
    foreach rect $rects {
        set area [expr {$area + double([lindex $rect 2] - [lindex $rect 0]) * ([lindex $rect 3] - [lindex $rect 1])}]
    }
    puts [format "  obstruction %s: %d rectangles, %.2f%% of the die" $layer [llength $rects] \
        [expr {100.0 * $area / (double($die_width) * $die_height)}]]
}

if {[llength $failures] == 0} {
    puts "LEF CHECK PASS"
} else {
    puts "LEF CHECK FAIL: [join $failures {, }]"
    exit 1
}
