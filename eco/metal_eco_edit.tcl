source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(BLOCK_DIR)/setup.tcl
source $::env(ECO_DIR)/metal_eco_setup.tcl
set build_dir $::env(BUILD_DIR)
stage_begin metal_eco_edit

read_db $::env(BASE_BUILD)/6_final.odb
set block [ord::get_db_block]

proc find_cell {name} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "no cell $name in the base database"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

# every connection change is logged, and the nets whose pins change are routed again
set log [open [report_file metal_eco_edits.txt] w]
set rerouted {}
proc move_pin {inst pin net} {
    global log rerouted
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set rerouted [$old getName] $old
    }
    $iterm connect $net
    dict set rerouted [$net getName] $net
    puts $log [format "%s/%s %s -> %s" [$inst getName] $pin [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
}

# revision bit: its loads move from the tie that drives them to the twin, and the tie left
# without loads gets the same via and M2 stub as every unused tie
set pair u_csr.gen_revision\[$eco_revision_bit\].u_revision_bit
set high [find_cell $pair.u_tie_high]
set low [find_cell $pair.u_tie_low]
if {[llength [[pin_net $low L] getITerms]] > 1} {
    lassign [list $low L $high H] driver driver_pin twin twin_pin
} else {
    lassign [list $high H $low L] driver driver_pin twin twin_pin
}
set bit_net [pin_net $driver $driver_pin]
set twin_net [pin_net $twin $twin_pin]
foreach object [list $high $low $bit_net $twin_net] {
    $object setDoNotTouch 0
}
foreach iterm [$bit_net getITerms] {
    if {[$iterm getInst] ne $driver} {
        move_pin [$iterm getInst] [[$iterm getMTerm] getName] $twin_net
    }
}
puts $log "revision bit $eco_revision_bit now driven by [$twin getName]"

# the tie that lost its loads keeps the V1 on its pin and the M2 wire on that V1 from the old route,
# and nothing else of it: the V1 alone breaks the M2 minimum area, and a new M2 stub there can short a
# wire that the base routed past the tie while it was in use
set pin_box [[$driver findITerm $driver_pin] getBBox]
set kept_vias {}
set m2_boxes {}
set paths [odb::dbWirePathItr]
$paths begin [$bit_net getWire]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set point [$path_shape cget -point]
        set x [$point getX]
        set y [$point getY]
        if {[$shape isVia]} {
            if {[$shape getTechVia] ne "NULL" && [[[$shape getTechVia] getBottomLayer] getName] eq "M1" &&
                $x >= [$pin_box xMin] && $x <= [$pin_box xMax] && $y >= [$pin_box yMin] && $y <= [$pin_box yMax]} {
                lappend kept_vias [list [$shape getTechVia] $x $y]
            }
        } elseif {[[$shape getTechLayer] getName] eq "M2"} {
            lappend m2_boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
}
if {[llength $kept_vias] == 0} {
    error "no V1 on [$driver getName]/$driver_pin in the base's wiring of [$bit_net getName]"
}
set kept_wires {}
foreach box $m2_boxes {
    lassign $box x0 y0 x1 y1
    foreach item $kept_vias {
        lassign $item via x y
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            lappend kept_wires $box
            break
        }
    }
}

# free spare cluster nearest the response flop
proc drives_nothing {inst} {
    set net [[$inst findITerm Y] getNet]
    return [expr {$net eq "NULL" || [llength [$net getITerms]] == 1}]
}

set response [find_cell $eco_response_flop]
set select_q_n [pin_net [find_cell $eco_select_flop] QN]
set flush_q_n [pin_net [find_cell $eco_flush_flop] QN]
set write_q_n [pin_net [find_cell $eco_write_flop] QN]
set data_in [pin_net $response D]
set response_x [[$response getBBox] xMin]
set response_y [[$response getBBox] yMin]
set cluster ""
set best 0
foreach inst [$block getInsts] {
    set name [string map {\\[ [ \\] ]} [$inst getName]]
    if {![regexp {^(gen_spare\[[0-9]+\]\.u_spare)\.u_aoi21$} $name -> path]} {
        continue
    }
    if {![drives_nothing $inst] || ![drives_nothing [find_cell $path.u_nor_0]] || ![drives_nothing [find_cell $path.u_inv_0]]} {
        continue
    }
    set distance [expr {abs([[$inst getBBox] xMin] - $response_x) + abs([[$inst getBBox] yMin] - $response_y)}]
    if {$cluster eq "" || $distance < $best} {
        set cluster $path
        set best $distance
    }
}
if {$cluster eq ""} {
    error "no free spare cluster in the base database"
}
set nor [find_cell $cluster.u_nor_0]
set aoi [find_cell $cluster.u_aoi21]
set inv [find_cell $cluster.u_inv_0]
puts $log [format "spare cluster %s, %.1f um from %s" $cluster [microns $best] $eco_response_flop]

# the spares and their tie net are dont_touch, which stops any connection change (ODB-0370)
set spare_tie [pin_net [find_cell $cluster.u_tie_low] L]
foreach object [list $nor $aoi $inv $spare_tie] {
    $object setDoNotTouch 0
}

# d = d_old | (select[STATUS] & flush_request & ~access_write), from the flops' inverted outputs
set selected [odb::dbNet_create $block u_csr.eco_flush_selected]
set merged_n [odb::dbNet_create $block u_csr.eco_response_data_4_n]
set merged [odb::dbNet_create $block u_csr.eco_response_data_4]
foreach {inst pin net} [list \
    $nor A $select_q_n $nor B $flush_q_n $nor Y $selected \
    $aoi A1 $selected $aoi A2 $write_q_n $aoi B $data_in $aoi Y $merged_n \
    $inv A $merged_n $inv Y $merged $response D $merged] {
    move_pin $inst $pin $net
}
foreach inst [list $nor $aoi $inv $high $low] {
    $inst setDoNotTouch 1
}
$spare_tie setDoNotTouch 1

# nets to route: every net whose pins changed and that has two pins or more; a rerouted net whose
# base wiring leaves the eco's layers would change a frozen layer
set technology [[ord::get_db] getTech]
set top [[$technology findLayer [lindex $eco_route_layers 1]] getRoutingLevel]
set names {}
dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set paths [odb::dbWirePathItr]
        $paths begin $wire
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set layer [$path_shape cget -layer]
                if {[$layer getRoutingLevel] > $top} {
                    error "net $name has wiring on [$layer getName], above the eco's layers"
                }
            }
        }
        odb::dbWire_destroy $wire
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend names $name
    }
}

# the unused tie's kept via
set wire [odb::dbWire_create $bit_net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
foreach item $kept_vias {
    lassign $item via x y
    $encoder newPath [$via getBottomLayer] ROUTED
    $encoder addPoint $x $y
    $encoder addTechVia $via
    puts $log [format "%s keeps %s at %.3f %.3f" [$bit_net getName] [$via getName] [microns $x] [microns $y]]
}
set m2 [[[ord::get_db] getTech] findLayer M2]
foreach box $kept_wires {
    lassign $box x0 y0 x1 y1
    $encoder newPath $m2 ROUTED
    if {$x1 - $x0 >= $y1 - $y0} {
        set half [expr {($y1 - $y0) / 2}]
        $encoder addPoint [expr {$x0 + $half}] [expr {$y0 + $half}]
        $encoder addPoint [expr {$x1 - $half}] [expr {$y0 + $half}]
    } else {
        set half [expr {($x1 - $x0) / 2}]
        $encoder addPoint [expr {$x0 + $half}] [expr {$y0 + $half}]
        $encoder addPoint [expr {$x0 + $half}] [expr {$y1 - $half}]
    }
    puts $log [format "%s keeps M2 %.3f %.3f %.3f %.3f" [$bit_net getName] [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
}
$encoder end
close $log
$bit_net setDoNotTouch 1
$twin_net setDoNotTouch 1

set file [open $build_dir/eco_changed_nets.txt w]
puts $file [join [lsort $names] "\n"]
close $file

write_def $build_dir/eco_patched.def
stage_end
