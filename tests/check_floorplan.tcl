source $::env(BLOCK_DIR)/setup.tcl
set failures 0

proc check {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc um {dbu} {
    global dbu_per_micron
    return [expr {double($dbu) / $dbu_per_micron}]
}

proc load_block {path} {
    if {![file exists $path]} {
        puts "FAIL input: $path is missing"
        exit 1
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}

set floorplan_block [load_block $::env(CHECK_FLOORPLAN_DB)]
set placed_block [load_block $::env(CHECK_PLACED_DB)]
set technology [[$placed_block getDataBase] getTech]
set dbu_per_micron [$technology getDbUnitsPerMicron]
if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
}

set die [$placed_block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# targets
set utilization_target 54.0
set utilization_tolerance 2.0
set keepout_min 2.0
set band_width 2.048
set band_pitch 6.144
set chain_targets {core_clk 12 link_clk 1 rx_clk 2 ring_clk 1}

# outline and utilization at the floorplan
set core [$floorplan_block getCoreArea]
set used 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
check utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "%.2f%% of the core at the floorplan, cells, taps and macros" $utilization]
check outline [expr {abs($die_height / $die_width - 1.6) < 0.01}] \
    [format "die %.3f x %.3f um, height over width %.3f" $die_width $die_height [expr {$die_height / $die_width}]]

# taps: every point of every row within the kit's 30 um of a tap in that row
set taps {}
foreach inst [$floorplan_block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set box [$inst getBBox]
        dict lappend taps [$box yMin] [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
}
set worst 0.0
set untapped 0
foreach row [$floorplan_block getRows] {
    set box [$row getBBox]
    set x0 [um [$box xMin]]
    set x1 [um [$box xMax]]
    set row_taps {}
    if {[dict exists $taps [$box yMin]]} {
        foreach x [dict get $taps [$box yMin]] {
            if {$x >= $x0 && $x <= $x1} {
                lappend row_taps $x
            }
        }
    }
    if {[llength $row_taps] == 0} {
        incr untapped
        continue
    }
    set row_taps [lsort -real $row_taps]
    set reach [expr {max([lindex $row_taps 0] - $x0, $x1 - [lindex $row_taps end])}]
    foreach left [lrange $row_taps 0 end-1] right [lrange $row_taps 1 end] {
        set reach [expr {max($reach, ($right - $left) / 2.0)}]
    }
    set worst [expr {max($worst, $reach)}]
}
check taps [expr {$untapped == 0 && $worst <= 30.0}] \
    [format "%d rows without a tap, farthest point of a row %.2f um from its nearest tap" $untapped $worst]

# macros: orientation, region, keep-outs
set macros {}
foreach inst [$placed_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
check macro_count [expr {[llength $macros] == 8}] "[llength $macros] macros"
set fifo_insets {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    set y_center [expr {($y0 + $y1) / 2.0}]
    # the second return buffer macro may stand mirrored behind the first, its pins facing east
    set orientations [expr {[string match *u_retbuf_hi.u_ram $name] ? {R0 MX MY R180} : {R0 MX}}]
    check "orientation $name" [expr {[$inst getOrient] in $orientations && [$inst isFixed]}] \
        "[$inst getOrient] [$inst getPlacementStatus], pins face west or, for the second return buffer, east"
    switch -glob $name {
        *u_remap_wr.u_ram {
            set ok [expr {$x1 <= $die_width / 2.0 && $y_center >= 0.5 * $die_height}]
            set rule "west of center, north half beside AW"
        }
        *u_remap_rd.u_ram {
            set ok [expr {$x1 <= $die_width / 2.0 && $y_center >= 0.35 * $die_height && $y_center <= 0.65 * $die_height}]
            set rule "west of center, middle beside AR"
        }
        *u_retbuf_??.u_ram {
            set ok [expr {$x1 <= $die_width / 2.0 && $y1 <= $die_height / 2.0}]
            set rule "south-west quarter"
        }
        *u_txfifo_??.u_ram {
            set inset [expr {$die_width - $x1}]
            set ok [expr {$y0 >= $die_height / 2.0 && $inset >= 15.0 && $inset <= 25.0 + $x1 - $x0 + 2.0 * $keepout_min}]
            lappend fifo_insets $inset
            set rule "north half, east edge [format %.2f $inset] um in"
        }
        *u_rxfifo_??.u_ram {
            set inset [expr {$die_width - $x1}]
            set ok [expr {$y1 <= $die_height / 2.0 && $inset >= 15.0 && $inset <= 25.0 + $x1 - $x0 + 2.0 * $keepout_min}]
            lappend fifo_insets $inset
            set rule "south half, east edge [format %.2f $inset] um in"
        }
        default {
            set ok 0
            set rule "no region is set for this macro"
        }
    }
    check "region $name" $ok [format "%s, at %.3f %.3f to %.3f %.3f" $rule $x0 $y0 $x1 $y1]

    set halo [$inst getHalo]
    set halo_ok [expr {$halo ne "NULL"}]
    if {$halo_ok} {
        foreach side [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {
            set halo_ok [expr {$halo_ok && [um $side] >= $keepout_min}]
        }
    }
    set intruders {}
    set x0k [expr {$x0 - $keepout_min}]
    set x1k [expr {$x1 + $keepout_min}]
    set y0k [expr {$y0 - $keepout_min}]
    set y1k [expr {$y1 + $keepout_min}]
    foreach other [$placed_block getInsts] {
        if {[[$other getMaster] isBlock] || ![$other isPlaced]} {
            continue
        }
        set other_box [$other getBBox]
        if {[um [$other_box xMin]] < $x1k && [um [$other_box xMax]] > $x0k &&
            [um [$other_box yMin]] < $y1k && [um [$other_box yMax]] > $y0k} {
            lappend intruders [$other getName]
        }
    }
    set rows {}
    foreach row [$floorplan_block getRows] {
        set row_box [$row getBBox]
        if {[um [$row_box xMin]] < $x1k && [um [$row_box xMax]] > $x0k &&
            [um [$row_box yMin]] < $y1k && [um [$row_box yMax]] > $y0k} {
            lappend rows [$row getName]
        }
    }
    set overlaps {}
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] &&
            [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
            lappend overlaps [$other getName]
        }
    }
    check "keepout $name" [expr {$halo_ok && [llength $rows] + [llength $intruders] + [llength $overlaps] == 0}] \
        "halo of at least $keepout_min um with [llength $rows] rows and [llength $intruders] cells in it [lrange $intruders 0 3], [llength $overlaps] macros overlapping"
}
set east_inset [tcl::mathfunc::min {*}$fifo_insets]
check fifo_column [expr {$east_inset >= 15.0 && $east_inset <= 25.0}] [format "fifo column %.2f um in from the east edge" $east_inset]

# pins by interface and edge
proc pin_place {bterm} {
    global die_width die_height
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set edges {}
    if {$x < 1.0} { lappend edges west }
    if {$x > $die_width - 1.0} { lappend edges east }
    if {$y > $die_height - 1.0} { lappend edges north }
    if {$y < 1.0} { lappend edges south }
    return [list [join $edges ,] $x $y [[$box getTechLayer] getDirection]]
}

set port_edges {
    s_axi_aw* {west 0.5 1.0} s_axi_w* {west 0.5 1.0} s_axi_ar* {west 0.3 0.7}
    s_axi_r* {west 0.0 0.5} s_axi_b* {west 0.0 0.5} mbox_irq {west 0.0 1.0}
    core_clk {west 0.0 1.0} core_rst_n {west 0.0 1.0}
    phy_tx_data* {east 0.5 1.0} phy_rx_data* {east 0.0 0.5}
    link_clk {east 0.0 1.0} link_rst_n {east 0.0 1.0} rx_clk {east 0.0 1.0} rx_rst_n {east 0.0 1.0}
    ring_* {north 0.0 1.0} scan_clk {north 0.0 1.0} test_mode {north 0.0 1.0} scan_en {north 0.0 1.0}
    scan_in* {north 0.0 1.0} scan_out* {north 0.0 1.0}
}
set misplaced {}
set unlisted {}
set span {}
foreach bterm [$placed_block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set rule ""
    foreach {pattern expected} $port_edges {
        if {[string match $pattern $name]} {
            set rule $expected
            set group $pattern
            break
        }
    }
    if {$rule eq ""} {
        lappend unlisted $name
        continue
    }
    if {![string match s_axi_* $group]} {
        set group other
    }
    lassign [pin_place $bterm] edge x y direction
    lassign $rule side low high
    set along [expr {$side eq "north" ? $x / $die_width : $y / $die_height}]
    set layer_ok [expr {$side eq "north" ? $direction eq "VERTICAL" : $direction eq "HORIZONTAL"}]
    if {$edge ne $side || $along < $low || $along > $high || !$layer_ok} {
        lappend misplaced "$name ($edge [format %.1f%% [expr {100.0 * $along}]] $direction)"
    }
    if {$group ne "other"} {
        dict lappend span [dict get {s_axi_aw* aw_w s_axi_w* aw_w s_axi_ar* ar s_axi_r* r_b s_axi_b* r_b} $group] $y
    }
}
check pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their edge, span or layer [lrange $misplaced 0 4]"
check pin_ports [expr {[llength $unlisted] == 0}] "[llength $unlisted] ports outside the interface table [lrange $unlisted 0 4]"
set order_ok [expr {[dict size $span] == 3}]
foreach {upper lower} {aw_w ar ar r_b} {
    if {$order_ok} {
        set order_ok [expr {[tcl::mathfunc::min {*}[dict get $span $upper]] > [tcl::mathfunc::max {*}[dict get $span $lower]]}]
    }
}
check pin_order $order_ok "AXI AW and W above AR above R and B on the west edge"

# M7 reservation
set bands {}
foreach obstruction [$placed_block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
        lappend bands [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
    }
}
set bands [lsort -real -index 0 $bands]
set band_ok [expr {[llength $bands] > 0}]
set previous ""
foreach band $bands {
    lassign $band x0 x1 y0 y1
    set band_ok [expr {$band_ok && abs($x1 - $x0 - $band_width) < 0.0005 && $y0 <= 0.0 && $y1 >= $die_height}]
    if {$previous ne "" && abs($x0 - $previous - $band_pitch) > 0.0005} {
        set band_ok 0
    }
    set previous $x0
}
check m7_band_geometry $band_ok "[llength $bands] bands, each $band_width um wide over the full height at a $band_pitch um pitch"
set mirrored_ok 1
foreach band $bands {
    set mirror_x0 [expr {$die_width - [lindex $band 1]}]
    set found 0
    foreach other $bands {
        if {abs([lindex $other 0] - $mirror_x0) < 0.0005} {
            set found 1
        }
    }
    set mirrored_ok [expr {$mirrored_ok && $found}]
}
check m7_band_symmetry $mirrored_ok [format "bands mirror onto bands about the center line at %.3f um" [expr {$die_width / 2.0}]]
set m7 [$technology findLayer M7]
set tracks [[$placed_block findTrackGrid $m7] getGridX]
set reserved 0
foreach track $tracks {
    foreach band $bands {
        if {[um $track] > [lindex $band 0] && [um $track] < [lindex $band 1]} {
            incr reserved
        }
    }
}
set share [expr {double($reserved) / [llength $tracks]}]
set tolerance [expr {32.0 / [llength $tracks]}]
check m7_band_share [expr {abs($share - 1.0 / 3.0) <= $tolerance}] \
    [format "%d of %d M7 tracks reserved, %.4f, a third within one band's %.4f" $reserved [llength $tracks] $share $tolerance]
check m7_band_settings [expr {abs($m7_band_width - $band_width) < 1e-9 && abs($m7_band_pitch - $band_pitch) < 1e-9}] \
    "flow settings give width $m7_band_width um and pitch $m7_band_pitch um"
set intrusions 0
foreach net [$placed_block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M7"} {
                continue
            }
            foreach band $bands {
                if {[um [$box xMax]] > [lindex $band 0] && [um [$box xMin]] < [lindex $band 1]} {
                    incr intrusions
                }
            }
        }
    }
}
check m7_band_free [expr {$intrusions == 0}] "$intrusions block shapes on M7 inside a band"
set listed {}
if {[file exists [file dirname $::env(CHECK_SCAN_REPORT)]/m7_bands.txt]} {
    set file [open [file dirname $::env(CHECK_SCAN_REPORT)]/m7_bands.txt]
    foreach line [split [read $file] "\n"] {
        if {[llength $line] == 2 && [string index $line 0] ne "#"} {
            lappend listed $line
        }
    }
    close $file
}
set report_ok [expr {[llength $listed] == [llength $bands]}]
foreach line $listed band $bands {
    if {$report_ok && (abs([lindex $line 0] - [lindex $band 0]) > 0.0005 || abs([lindex $line 1] - [lindex $band 1]) > 0.0005)} {
        set report_ok 0
    }
}
check m7_band_report $report_ok "[llength $listed] band positions in the report for the integration notes"

# routing layers
set min_layer [$technology findRoutingLayer [$placed_block getMinRoutingLayer]]
set max_layer [$technology findRoutingLayer [$placed_block getMaxRoutingLayer]]
set layers_ok [expr {$min_layer ne "NULL" && $max_layer ne "NULL" && [$min_layer getName] eq "M2" && [$max_layer getName] eq "M7"}]
check routing_layers [expr {$layers_ok && $signal_layers eq {M2 M7}}] \
    "database [expr {$layers_ok ? "[$min_layer getName] to [$max_layer getName]" : "unset"}], settings [join $signal_layers { to }]"

# scan chains traced through the netlist
proc clock_ports {net} {
    global port_memo
    set key [$net getId]
    if {[info exists port_memo($key)]} {
        return $port_memo($key)
    }
    set port_memo($key) {}
    set found [lmap bterm [$net getBTerms] { $bterm getName }]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || ([[$inst getMaster] findMTerm CLK] ne "NULL" && ![string match ICG* $master])} {
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" &&
                (![string match ICG* $master] || [[$input getMTerm] getName] eq "CLK")} {
                lappend found {*}[clock_ports [$input getNet]]
            }
        }
    }
    set port_memo($key) [lsort -unique $found]
    return $port_memo($key)
}

proc domain_of {inst} {
    global chain_targets
    set domains {}
    foreach port [clock_ports [[$inst findITerm CLK] getNet]] {
        if {[dict exists $chain_targets $port]} {
            lappend domains $port
        }
    }
    return $domains
}

# repair and hold buffers may stand between a scan cell and the next, or the scan port
proc through_buffers {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ([string match BUF* [$master getName]] || [string match HB* [$master getName]])} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets {*}[through_buffers [$output getNet]]
                }
            }
        }
    }
    return $nets
}

set traced {}
set chain_faults {}
set domain_chains {}
set scan_cells 0
foreach inst [$placed_block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        incr scan_cells
    }
}
for {set index 0} {$index < 16} {incr index} {
    set in_port [$placed_block findBTerm "scan_in\[$index\]"]
    set out_port [$placed_block findBTerm "scan_out\[$index\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL" || [$in_port getNet] eq "NULL"} {
        lappend chain_faults "chain $index has no ports"
        continue
    }
    set net [$in_port getNet]
    set cells {}
    set domains {}
    while {1} {
        set nets [through_buffers $net]
        set next ""
        foreach reached $nets {
            foreach iterm [$reached getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    set next [$iterm getInst]
                }
            }
        }
        if {$next eq "" || [llength $cells] > $scan_cells} {
            break
        }
        lappend cells $next
        lappend domains {*}[domain_of $next]
        set net [[$next findITerm QN] getNet]
    }
    set domains [lsort -unique $domains]
    if {[llength $domains] != 1} {
        lappend chain_faults "chain $index spans [llength $domains] domains $domains"
    } else {
        dict lappend domain_chains [lindex $domains 0] [llength $cells]
    }
    if {[$out_port getNet] ni $nets} {
        lappend chain_faults "chain $index does not end on scan_out\[$index\]"
    }
    if {[llength $cells] > 0 && [string match $sync_first_stage_pattern [[lindex $cells end] getName]]} {
        lappend chain_faults "chain $index ends on a synchronizer first stage"
    }
    lappend traced $index [lmap cell $cells { string map {\\\[ [ \\\] ]} [$cell getName] }]
}
set counts {}
dict for {domain target} $chain_targets {
    set lengths [expr {[dict exists $domain_chains $domain] ? [dict get $domain_chains $domain] : {}}]
    lappend counts "$domain [llength $lengths]"
    if {[llength $lengths] != $target} {
        lappend chain_faults "$domain has [llength $lengths] chains, not $target"
    } elseif {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
        lappend chain_faults "$domain chains are not balanced: $lengths"
    }
}
set chained [tcl::mathop::+ {*}[lmap {index cells} $traced { llength $cells }]]
if {$chained != $scan_cells} {
    lappend chain_faults "$chained of $scan_cells scan cells are in a chain"
}
check scan_chains [expr {[llength $chain_faults] == 0}] "[join $counts {, }], $chained flops; [join $chain_faults {; }]"

# the chain description that the shift simulation reads
set described {}
if {[file exists $::env(CHECK_SCAN_REPORT)]} {
    set file [open $::env(CHECK_SCAN_REPORT)]
    foreach line [split [read $file] "\n"] {
        if {[lindex $line 0] eq "cell"} {
            dict lappend described [lindex $line 1] [lindex $line 3]
        }
    }
    close $file
}
set report_ok [expr {[dict size $described] == 16}]
foreach {index cells} $traced {
    if {![dict exists $described $index] || [dict get $described $index] ne $cells} {
        set report_ok 0
    }
}
check scan_report $report_ok "scan chain description agrees with the netlist, cell by cell"

if {$failures > 0} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
