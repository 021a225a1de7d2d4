proc unit_paths {units_file module} {
    set paths {}
    set file [open $units_file]
    foreach line [split [read $file] "\n"] {
        if {[llength $line] == 2 && [lindex $line 0] eq $module} {
            lappend paths [lindex $line 1]
        }
    }
    close $file
    return [lsort -dictionary $paths]
}

proc unit_cell {path name} {
    global instances_by_name
    set key $path.$name
    if {![dict exists $instances_by_name $key]} {
        error "no cell $key in the netlist"
    }
    return [dict get $instances_by_name $key]
}

proc cells_width {path names} {
    set width 0
    foreach name $names {
        incr width [[[unit_cell $path $name] getMaster] getWidth]
    }
    return $width
}

# a span of sites is free when no placed cell of that row overlaps it
proc span_free {row_y x0 x1} {
    global occupied
    if {![dict exists $occupied $row_y]} {
        return 0
    }
    foreach interval [dict get $occupied $row_y] {
        lassign $interval start end
        if {$start < $x1 && $x0 < $end} {
            return 0
        }
    }
    return 1
}

proc take_span {row_y x0 x1} {
    global occupied
    dict lappend occupied $row_y [list $x0 $x1]
}

# cells side by side from x, in the row's orientation, fixed
proc place_row {path names x row_y} {
    global row_orients
    foreach name $names {
        set inst [unit_cell $path $name]
        $inst setOrient [dict get $row_orients $row_y]
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        incr x [[$inst getMaster] getWidth]
    }
}

# nearest site-aligned x to wanted, within span, where the rows from first_row up take width
proc legal_x {wanted width span rows} {
    global site_dbu core_left
    lassign $span low high
    set start [expr {$core_left + $site_dbu * round(($wanted - $core_left) / double($site_dbu))}]
    for {set step 0} {$step < 400} {incr step} {
        foreach sign {1 -1} {
            set x [expr {$start + $sign * $step * $site_dbu}]
            if {$x < $low || $x + $width > $high} {
                continue
            }
            set free 1
            foreach row_y $rows {
                if {![span_free $row_y $x [expr {$x + $width}]]} {
                    set free 0
                }
            }
            if {$free} {
                return $x
            }
        }
    }
    return ""
}

# x spans of the core outside every macro keep-out between y0 and y1
proc free_spans {y0 y1} {
    global block macro_halo core_left core_right
    set halo [dbu $macro_halo]
    set blocked {}
    foreach inst [macro_instances] {
        set box [$inst getBBox]
        if {[$box yMin] - $halo < $y1 && $y0 < [$box yMax] + $halo} {
            lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
        }
    }
    set spans {}
    set x $core_left
    foreach interval [lsort -integer -index 0 $blocked] {
        lassign $interval start end
        if {$start > $x} {
            lappend spans [list $x $start]
        }
        set x [expr {max($x, $end)}]
    }
    if {$x < $core_right} {
        lappend spans [list $x $core_right]
    }
    return $spans
}

set instances_by_name {}
foreach inst [$block getInsts] {
    dict set instances_by_name [plain_name $inst] $inst
}
set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]
set site_dbu [dbu $site_width]
set row_dbu [dbu $row_height]

# rows and what the taps already take of them
set row_orients {}
foreach row [$block getRows] {
    dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}
set occupied {}
foreach row_y [dict keys $row_orients] {
    dict set occupied $row_y {}
}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        take_span [$box yMin] [$box xMin] [$box xMax]
    }
}

# spare clusters, two rows each: flops, ties and the small gates below, the logic gates above
set spare_paths [unit_paths $build_dir/1_synth_units.txt $spare_module]
set spare_points {}
for {set index 0} {$index < $spare_rows} {incr index} {
    set center [expr {$core_y + $spare_edge + ($core_height - 2.0 * $spare_edge) * $index / ($spare_rows - 1)}]
    set first_row [expr {min($row_count - 2, max(0, round(($center - $core_y) / $row_height - 1.0)))}]
    set row_y [expr {[dbu $core_y] + $first_row * $row_dbu}]
    foreach span [free_spans $row_y [expr {$row_y + 2 * $row_dbu}]] {
        lassign $span low high
        set count [expr {max(1, int(ceil([microns [expr {$high - $low}]] / $spare_pitch)))}]
        for {set slot 0} {$slot < $count} {incr slot} {
            lappend spare_points [list [expr {$low + ($high - $low) * ($slot + 0.5) / $count}] $row_y $span]
        }
    }
}
if {[llength $spare_points] != [llength $spare_paths]} {
    error "the grid has [llength $spare_points] spare places and the netlist [llength $spare_paths] clusters"
}
set spare_report [open [report_file spare_cells.txt] w]
puts $spare_report "# cluster, lower left x and y in um, two rows"
foreach path $spare_paths point $spare_points {
    lassign $point center row_y span
    set width [expr {max([cells_width $path $spare_lower_cells], [cells_width $path $spare_upper_cells])}]
    set rows [list $row_y [expr {$row_y + $row_dbu}]]
    set x [legal_x [expr {$center - $width / 2.0}] $width $span $rows]
    if {$x eq ""} {
        error "no free place for spare cluster $path near [microns $center] [microns $row_y]"
    }
    place_row $path $spare_lower_cells $x $row_y
    place_row $path $spare_upper_cells $x [lindex $rows 1]
    foreach row_y $rows {
        take_span $row_y $x [expr {$x + $width}]
    }
    puts $spare_report [format "%s %.3f %.3f" $path [microns $x] [microns [lindex $rows 0]]]
}
close $spare_report

# revision bits: high tie, driver and low tie abutted in one row, a group every revision_step. The
# ties are mirrored, so that both tie pins and the driver's input can take a V1 on one M2 track, with
# the driver's output between the input and the low tie.
set revision_paths [unit_paths $build_dir/1_synth_units.txt $revision_module]
lassign $revision_origin revision_x revision_y
set row_y [expr {[dbu $core_y] + $row_dbu * round(($revision_y - $core_y) / $row_height)}]
set row_orient [dict get $row_orients $row_y]
set tie_orient [dict get {R0 MY MX R180} $row_orient]
set revision_report [open [report_file revision_pairs.txt] w]
puts $revision_report "# bit, lower left x and y in um, [join $revision_cells {, }] abutted"
foreach path [lsort -dictionary $revision_paths] {
    set width [cells_width $path $revision_cells]
    set x [legal_x [dbu $revision_x] $width [list $core_left $core_right] [list $row_y]]
    if {$x eq ""} {
        error "no free place for revision bit $path"
    }
    set left $x
    foreach name $revision_cells {
        set inst [unit_cell $path $name]
        $inst setOrient [expr {[string match TIE* [[$inst getMaster] getName]] ? $tie_orient : $row_orient}]
        $inst setLocation $left $row_y
        $inst setPlacementStatus FIRM
        incr left [[$inst getMaster] getWidth]
    }
    take_span $row_y $x [expr {$x + $width}]
    puts $revision_report [format "%s %.3f %.3f" $path [microns $x] [microns $row_y]]
    set revision_x [expr {[microns $x] + $revision_step}]
}
close $revision_report

# the resizer keeps the ties and their nets, so repair_tie_fanout neither moves nor copies them;
# spare flops stay free, since a dont_touch flop stops the tree builder; global_connect skips a
# dont_touch cell, so this follows the power grid
proc keep_spares {paths} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [plain_name $inst]
        set master [[$inst getMaster] getName]
        if {[lsearch -exact $paths [join [lrange [split $name .] 0 end-1] .]] < 0 || [string match DFF* $master]} {
            continue
        }
        $inst setDoNotTouch 1
        if {[string match TIE* $master]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    [$iterm getNet] setDoNotTouch 1
                }
            }
        }
    }
}
