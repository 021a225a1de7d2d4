source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(BLOCK_DIR)/setup.tcl
set build_dir $::env(BUILD_DIR)
stage_begin floorplan
set_thread_count $thread_count

source $platform_dir/liberty_suppressions.tcl
read_platform $synth_corner
read_verilog $build_dir/1_synth.v
link_design $design_name
set block [ord::get_db_block]

# scan flops first, so that the core is sized on the netlist that is placed
swap_scan_flops $build_dir/1_synth_units.txt

# outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# die width w from (w - 2m)(r w - 2m) = core area, with margin m and aspect ratio r; the outline itself
# is frozen, and the estimate is reported against it
set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
set b [expr {-2.0 * $core_margin * (1.0 + $aspect_ratio)}]
set c [expr {4.0 * $core_margin * $core_margin - $core_target}]
set die_estimate [expr {(-$b + sqrt($b * $b - 4.0 * $aspect_ratio * $c)) / (2.0 * $aspect_ratio)}]
set site [[lindex [[ord::get_db] getLibs] 0] findSite $site_name]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# the die width is 0.096 um plus a multiple of 0.128 um, so that the center line falls midway between
# two M7 tracks (0.064 pitch, 0.016 offset), the tracks mirror about it and every band holds exactly 32
lassign $die_size die_width die_height
if {abs(($die_width - 0.096) / 0.128 - round(($die_width - 0.096) / 0.128)) > 1e-6} {
    error "die width $die_width um is not 0.096 um plus a multiple of 0.128 um"
}
set site_count [expr {int(($die_width - 2.0 * $core_margin) / $site_width + 1e-6)}]
set core_width [expr {$site_count * $site_width}]
set row_count [expr {int(($die_height - 2.0 * $core_margin) / $row_height)}]
set core_height [expr {$row_count * $row_height}]
set core_x [expr {$site_width * ceil(($die_width - $core_width) / 2.0 / $site_width - 1e-6)}]
set core_y [expr {$row_height * ceil(($die_height - $core_height) / 2.0 / $row_height - 1e-6)}]
initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# signal layers
set_routing_layers -signal [join $signal_layers -]
set technology [[ord::get_db] getTech]
$block setMinRoutingLayer [[$technology findLayer [lindex $signal_layers 0]] getRoutingLevel]
$block setMaxRoutingLayer [[$technology findLayer [lindex $signal_layers 1]] getRoutingLevel]

# macros; stacked macros alternate R0 and MX, so that the control and clock pins at the top of the kit
# macros face each other in a pair, and stand macro_spacing apart inside each other's keep-outs
proc place_stack {wrappers x y} {
    global macro_spacing
    set orientation R0
    foreach wrapper $wrappers {
        set inst [find_macro $wrapper]
        set wanted $y

        # place_macro snaps the macro onto the pin tracks, which may take it below the wanted height
        while {1} {
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
            if {[microns [[$inst getBBox] yMin]] >= $wanted - 0.0005} {
                break
            }
            set y [expr {$y + 0.048}]
        }
        set y [expr {[microns [[$inst getBBox] yMax]] + $macro_spacing}]
        set orientation [expr {$orientation eq "R0" ? "MX" : "R0"}]
    }
    return [expr {$y - $macro_spacing}]
}

proc stack_height {wrappers} {
    global macro_spacing
    set height [expr {-$macro_spacing}]
    foreach wrapper $wrappers {
        set height [expr {$height + [microns [[[find_macro $wrapper] getMaster] getHeight]] + $macro_spacing}]
    }
    return $height
}

# west: the return buffer pair in the south-west, stacked where the height allows and else side by
# side and back to back, the second mirrored so that its pins face east into the core rather than
# into a channel between the two; the remap pair above it
set west_x [expr {$core_x + $west_strip}]
set west_y [expr {$core_y + $west_bottom}]
if {$west_bottom + [stack_height [concat $return_pair $remap_pair]] + $macro_halo <= $core_height} {
    set west_y [expr {[place_stack $return_pair $west_x $west_y] + $macro_spacing}]
} else {
    set first [find_macro [lindex $return_pair 0]]
    set second [find_macro [lindex $return_pair 1]]
    place_macro -macro_name [$first getName] -location [list $west_x $west_y] -orientation R0
    place_macro -macro_name [$second getName] -orientation MY \
        -location [list [expr {[microns [[$first getBBox] xMax]] + $macro_spacing}] $west_y]
    set west_y [expr {[microns [[$second getBBox] yMax]] + $macro_spacing}]
}
place_stack $remap_pair $west_x $west_y

# east: one column, the RX pair below the center line and the TX pair above it
set fifo_column [concat $rx_pair $tx_pair]
set fifo_width [microns [[[find_macro [lindex $tx_pair 0]] getMaster] getWidth]]
set fifo_y [expr {$die_height / 2.0 - [stack_height $fifo_column] / 2.0}]
if {$fifo_y < $core_y || $fifo_y + [stack_height $fifo_column] > $core_y + $core_height} {
    error "the fifo column needs [stack_height $fifo_column] um of the core's $core_height um"
}
place_stack $fifo_column [expr {$die_width - $east_inset - $fifo_width}] $fifo_y

foreach inst [macro_instances] {
    if {![$inst isFixed]} {
        error "macro [$inst getName] has no place in the floorplan"
    }
    odb::dbBox_create $inst [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo]
}
require_legal_macros $macro_spacing

# taps; rows shorter than short_row_min get none, so the columns must leave no such row beside a macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [expr {[$box xMax] - [$box xMin]}]] < $short_row_min} {
        error "row [$row getName] at y [microns [$box yMin]] um is shorter than $short_row_min um"
    }
}
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# spare clusters and revision pairs
source $::env(BLOCK_DIR)/spares.tcl

# pins, spread evenly over each interface's span in bit order and set on the layer's tracks
set pin_depth 0.24
foreach {edge span patterns} $pin_groups {
    set vertical_edge [expr {$edge eq "west" || $edge eq "east"}]
    set layer [$technology findLayer [dict get $pin_layers [expr {$vertical_edge ? "horizontal" : "vertical"}]]]
    set width [microns [$layer getWidth]]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$vertical_edge ? [$grid getGridY] : [$grid getGridX]}]
    set length [expr {$vertical_edge ? $die_height : $die_width}]
    set names [sorted_ports $patterns]
    set start [expr {[lindex $span 0] * $length}]
    set step [expr {([lindex $span 1] - [lindex $span 0]) * $length / [llength $names]}]
    if {$step < 2.0 * [microns [$layer getPitch]]} {
        error "[llength $names] pins do not fit the $edge span $span"
    }
    set index 0
    foreach name $names {
        set along [expr {$start + ($index + 0.5) * $step}]
        set track [lindex $tracks [expr {int(round(([dbu $along] - [lindex $tracks 0]) / double([lindex $tracks 1] - [lindex $tracks 0])))}]]
        set inward [expr {$pin_depth / 2.0}]
        set across [dict get [list west $inward east [expr {$die_width - $inward}] \
            north [expr {$die_height - $inward}] south $inward] $edge]
        set location [expr {$vertical_edge ? [list $across [microns $track]] : [list [microns $track] $across]}]
        set size [expr {$vertical_edge ? [list $pin_depth $width] : [list $width $pin_depth]}]
        place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] is in no pin group"
    }
}

# reserved M7 bands, mirrored about the vertical center line, which falls either on a band or on a gap;
# of the two, the one whose share of the M7 tracks in the die comes nearer a third is taken
set m7 [$technology findLayer M7]
set center [expr {$die_width / 2.0}]
set bands {}
set best_error 1.0
foreach phase {0.0 0.5} {
    set candidate {}
    for {set step -100} {$step <= 100} {incr step} {
        set x [expr {$center + ($step + $phase) * $m7_band_pitch - $m7_band_width / 2.0}]
        if {$x >= 0.0 && $x + $m7_band_width <= $die_width} {
            lappend candidate [list $x [expr {$x + $m7_band_width}]]
        }
    }
    set error [expr {abs([llength $candidate] * $m7_band_width / $die_width - 1.0 / 3.0)}]
    if {$error < $best_error} {
        set best_error $error
        set bands $candidate
    }
}
foreach band $bands {
    lassign $band x0 x1
    odb::dbObstruction_create $block $m7 [dbu $x0] 0 [dbu $x1] [dbu $die_height]
}

# power grid
source $::env(BLOCK_DIR)/pdn.tcl
keep_spares [concat $spare_paths $revision_paths]

# reports
set report [open [report_file floorplan.txt] w]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "die_estimate_um %.3f %.3f" $die_estimate [expr {$aspect_ratio * $die_estimate}]]
puts $report [format "core_um %.3f %.3f %.3f %.3f" $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
puts $report [format "core_size_um %.3f %.3f" $core_width $core_height]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
foreach inst [macro_instances] {
    set box [$inst getBBox]
    puts $report [format "macro %s %s %.3f %.3f %.3f %.3f" [$inst getName] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $report

set report [open [report_file m7_bands.txt] w]
puts $report "# reserved M7 routing blockages, x from and to in um from the west die edge, across the full height"
puts $report [format "# die width %.3f um, center line at %.3f um, band width %.3f um, pitch %.3f um" \
    $die_width $center $m7_band_width $m7_band_pitch]
puts $report [join [lmap band $bands { format "%.3f %.3f" {*}$band }] "\n"]
close $report

report_design_area

# picture of the macros, the M7 bands and the top of the grid
set hidden {}
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution [expr {$die_height / 1200.0}] {*}$hidden [report_file floorplan.png]
write_stage_db $build_dir/2_floorplan.odb
stage_end
