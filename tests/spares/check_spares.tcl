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

proc read_text {path} {
    if {![file exists $path]} {
        puts "FAIL input: $path is missing"
        exit 1
    }
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc plain_name {inst} {
    return [string map {\\\[ [ \\\] ]} [$inst getName]]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# pins on a net other than the given one
proc other_pins {net iterm} {
    if {$net eq "NULL"} {
        return {}
    }
    set pins [lmap bterm [$net getBTerms] { $bterm getName }]
    foreach other [$net getITerms] {
        if {$other ne $iterm} {
            lappend pins "[plain_name [$other getInst]]/[[$other getMTerm] getName]"
        }
    }
    return $pins
}

# the first few of a list, for the detail of a failed check
proc first {items} {
    if {[llength $items] == 0} {
        return ""
    }
    return " ([join [lrange $items 0 2] {, }][expr {[llength $items] > 3 ? {, ...} : {}}])"
}

proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# units, floorplan reports and the rtl that the database was built from
set rtl_dir $::env(SPARES_RTL)
set units_text [read_text $::env(SPARES_UNITS)]

proc unit_paths {module} {
    global units_text
    set paths {}
    foreach line [split $units_text "\n"] {
        if {[llength $line] == 2 && [lindex $line 0] eq $module} {
            lappend paths [lindex $line 1]
        }
    }
    return [lsort -dictionary $paths]
}

proc report_places {name} {
    set places {}
    foreach line [split [read_text $::env(SPARES_REPORTS)/$name] "\n"] {
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {![regexp {^(\S+) ([0-9.]+) ([0-9.]+)$} $line -> path x y]} {
            puts "FAIL input: unparsed line in $name: $line"
            exit 1
        }
        dict set places $path [list $x $y]
    }
    return $places
}

set spare_paths [unit_paths $spare_module]
set revision_paths [unit_paths $revision_module]
set spare_places [report_places spare_cells.txt]
set revision_places [report_places revision_pairs.txt]

# cells of the cluster and the rtl net on each pin, as the module is written
set expected_masters {}
set expected_nets {}
set cluster_text [read_text $rtl_dir/$spare_module.sv]
foreach {all master name body} [regexp -all -inline {(\w+_ASAP7_75t_\w+)\s+(\w+)\s*\(([^;]*)\);} $cluster_text] {
    dict set expected_masters $name $master
    foreach {all pin net} [regexp -all -inline {\.(\w+)\s*\(\s*(\w*)\s*\)} $body] {
        dict set expected_nets $name $pin $net
    }
}
if {[dict size $expected_masters] != 16} {
    puts "FAIL input: [dict size $expected_masters] kit cells read from $rtl_dir/$spare_module.sv, not 16"
    exit 1
}
set csr_text [read_text $rtl_dir/c2c_csr.sv]
if {![regexp {localparam\s+logic\s*\[3:0\]\s*REVISION\s*=\s*4'([hbd])([0-9a-fA-F_]+)\s*;} $csr_text -> base digits] ||
    ![regexp {\.VALUE\(REVISION\[\w+\]\)} $csr_text]} {
    puts "FAIL input: no REVISION parameter and revision bit instances in $rtl_dir/c2c_csr.sv"
    exit 1
}
set revision [scan [string map {_ {}} $digits] [dict get {h %x b %b d %d} $base]]

# the eco setup runs in a safe interpreter, so that it can reach nothing of the check; an empty
# path means the base database, where no spare is used
proc read_eco_setup {path text} {
    global eco_connections eco_revision eco_setup_faults listed_pins used_cells spare_paths expected_masters
    set eco_connections {}
    set eco_revision {}
    set eco_setup_faults {}
    set listed_pins {}
    set used_cells {}
    if {$path eq ""} {
        return
    }

    set reader [interp create -safe]
    if {[catch {$reader eval $text} message]} {
        lappend eco_setup_faults "$path does not parse: [lindex [split $message "\n"] 0]"
        interp delete $reader
        return
    }
    foreach name {eco_connections eco_revision} {
        if {[$reader eval [list info exists $name]]} {
            set $name [$reader eval [list set $name]]
        } else {
            lappend eco_setup_faults "$path sets no $name"
        }
    }
    interp delete $reader

    if {![regexp {^\s*([0-9]|1[0-5])\s+([0-9]|1[0-5])\s*$} $eco_revision]} {
        lappend eco_setup_faults "eco_revision is not two revisions from 0 to 15: $eco_revision"
        set eco_revision {}
    }
    if {![string is list $eco_connections]} {
        lappend eco_setup_faults "eco_connections is not a list"
        set eco_connections {}
    }
    foreach entry $eco_connections {
        if {![string is list $entry] || [llength $entry] != 3 || ![regexp {^(pin:.+/[^/]+|net:.+)$} [lindex $entry 2]]} {
            lappend eco_setup_faults "entry not CELL PIN pin:CELL/PIN or net:NAME: $entry"
            continue
        }
        lassign $entry cell pin source
        if {[dict exists $listed_pins $cell/$pin]} {
            lappend eco_setup_faults "$cell/$pin listed twice"
        }
        dict set listed_pins $cell/$pin $source
        if {[regexp {^(.*)\.([^.]+)$} $cell -> prefix leaf] && $prefix in $spare_paths && [dict exists $expected_masters $leaf]} {
            dict set used_cells $cell 1
        }
    }
}

set eco_setup $::env(SPARES_ECO)
read_eco_setup $eco_setup [expr {$eco_setup eq "" ? "" : [read_text $eco_setup]}]

if {![file exists $::env(SPARES_DB)]} {
    puts "FAIL input: $::env(SPARES_DB) is missing"
    exit 1
}
read_db $::env(SPARES_DB)
set block [ord::get_db_block]
set dbu_per_micron [[[ord::get_db] getTech] getDbUnitsPerMicron]

# the final database holds the tie nets as routed wiring; the checks below read them as boxes and vias
source $::env(FLOW_DIR)/lib/revision_wiring.tcl
revision_wiring_special
if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
}

set instances {}
foreach inst [$block getInsts] {
    dict set instances [plain_name $inst] $inst
}
set macro_boxes {}
set halo [expr {round($macro_halo * $dbu_per_micron)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

# clusters present with their cells
set clusters {}
set missing {}
set wrong_masters {}
foreach path $spare_paths {
    set cells {}
    dict for {name master} $expected_masters {
        if {![dict exists $instances $path.$name]} {
            lappend missing $path.$name
            continue
        }
        set inst [dict get $instances $path.$name]
        if {[[$inst getMaster] getName] ne $master} {
            lappend wrong_masters "$path.$name [[$inst getMaster] getName]"
        }
        dict set cells $name $inst
    }
    dict set clusters $path $cells
}

# a cluster in the database is a path holding at least half of the cluster's cell names
set extra {}
set hits {}
dict for {name inst} $instances {
    if {![regexp {^(.*)\.([^.]+)$} $name -> prefix leaf]} {
        continue
    }
    if {[dict exists $expected_masters $leaf]} {
        dict incr hits $prefix
    } elseif {$prefix in $spare_paths} {
        lappend extra $name
    }
}
set found_paths [lsort -dictionary [dict keys [dict filter $hits script {prefix count} { expr {$count >= 8} }]]]
set report_paths [lsort -dictionary [dict keys $spare_places]]
check spare_count [expr {[llength $spare_paths] > 0 && $found_paths eq $spare_paths && $report_paths eq $spare_paths}] \
    "[llength $found_paths] clusters in the database, [llength $spare_paths] $spare_module units in the synthesis units, [llength $report_paths] in the floorplan's report"
check spare_cells [expr {[llength $missing] + [llength $wrong_masters] + [llength $extra] == 0}] \
    "[dict size $expected_masters] cells a cluster, [llength $missing] missing[first $missing], [llength $wrong_masters] on another master[first $wrong_masters], [llength $extra] added[first $extra]"

# fixed, at the floorplan's place on two abutted rows, clear of the macro keep-outs
set loose {}
set moved {}
set in_halo {}
set cluster_boxes {}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
dict for {path cells} $clusters {
    set rows {}
    set box {}
    dict for {name inst} $cells {
        if {![$inst isFixed]} {
            lappend loose "$path.$name [$inst getPlacementStatus]"
        }
        set cell_box [$inst getBBox]
        set corners [list [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax]]
        dict lappend rows [$cell_box yMin] [list [$cell_box xMin] [$cell_box xMax]]
        foreach macro_box $macro_boxes {
            if {[boxes_overlap $corners $macro_box]} {
                lappend in_halo $path.$name
            }
        }
        if {$box eq ""} {
            set box $corners
        } else {
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, [lindex $corners 0])}] [expr {min($y0, [lindex $corners 1])}] \
                [expr {max($x1, [lindex $corners 2])}] [expr {max($y1, [lindex $corners 3])}]]
        }
    }
    if {$box eq ""} {
        continue
    }
    dict set cluster_boxes $path $box
    lassign $box x0 y0
    set row_ys [lsort -integer [dict keys $rows]]
    set shape_ok [expr {[llength $row_ys] == 2 && [lindex $row_ys 1] - [lindex $row_ys 0] == $row_height}]
    foreach row_y $row_ys {
        set x $x0
        foreach span [lsort -integer -index 0 [dict get $rows $row_y]] {
            if {[lindex $span 0] != $x} {
                set shape_ok 0
            }
            set x [lindex $span 1]
        }
    }
    set place_ok 0
    if {[dict exists $spare_places $path]} {
        lassign [dict get $spare_places $path] report_x report_y
        set place_ok [expr {abs([um $x0] - $report_x) < 0.0005 && abs([um $y0] - $report_y) < 0.0005}]
    }
    if {!$shape_ok || !$place_ok} {
        lappend moved [format "%s at %.3f %.3f" $path [um $x0] [um $y0]]
    }
}
check spare_fixed [expr {[llength $loose] == 0}] "[llength $loose] spare cells not FIRM or stronger[first $loose]"
check spare_place [expr {[llength $moved] == 0 && [dict size $cluster_boxes] == [llength $spare_paths]}] \
    "[llength $moved] clusters off the floorplan's lower row and x or not on two abutted rows from one left edge[first $moved]"
check spare_halo [expr {[llength $in_halo] == 0}] "[llength $in_halo] spare cells within $macro_halo um of a macro[first $in_halo]"

# grid: the standard-cell area sampled every step, each point's distance to the nearest cluster box
set step 0.25
set core [$block getCoreArea]
set x_count [expr {int(ceil([um [$core dx]] / $step))}]
set y_count [expr {int(ceil([um [$core dy]] / $step))}]
set boxes [lmap {path box} $cluster_boxes { lmap value $box { um $value } }]
set free_boxes [lmap box $macro_boxes { lmap value $box { um $value } }]
set farthest 0.0
set farthest_point {}
for {set i 0} {$i <= $x_count} {incr i} {
    set x [expr {min([um [$core xMin]] + $i * $step, [um [$core xMax]])}]
    for {set j 0} {$j <= $y_count} {incr j} {
        set y [expr {min([um [$core yMin]] + $j * $step, [um [$core yMax]])}]
        set covered 0
        foreach box $free_boxes {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                set covered 1
                break
            }
        }
        if {$covered} {
            continue
        }
        set nearest Inf
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0.0)}]
            set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0.0)}]
            set nearest [expr {min($nearest, $dx * $dx + $dy * $dy)}]
        }
        if {$nearest > $farthest * $farthest} {
            set farthest [expr {sqrt($nearest)}]
            set farthest_point [format "%.2f %.2f" $x $y]
        }
    }
}
check spare_grid [expr {[llength $boxes] > 0 && $farthest <= 16.0}] \
    [format "farthest point of the standard-cell area %.2f um from the nearest cluster (limit 16), at %s, sampled every %.2f um" \
        $farthest $farthest_point $step]

# share of the placed cells, taps, endcaps, fill and decap left out
set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} ||
        [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
        continue
    }
    incr placed
}
set spare_cells [tcl::mathop::+ 0 {*}[lmap {path cells} $clusters { dict size $cells }]]
set share [expr {$placed > 0 ? 100.0 * $spare_cells / $placed : 0.0}]
check spare_share [expr {$share >= 1.0 && $share <= 2.0}] \
    [format "%d spare cells of %d placed standard cells, %.2f%% (1%% to 2%%)" $spare_cells $placed $share]

# connections: inputs on the cluster's own ties, tie nets private, outputs open; the pins and cells
# that the eco uses are left to spare_eco
set wrong_inputs {}
set shared_ties {}
set driven_outputs {}
set touch_faults {}
set listed_inputs 0
set listed_outputs 0
set spare_names {}
dict for {path cells} $clusters {
    set tie_nets {}
    dict for {name pins} $expected_nets {
        dict for {pin net} $pins {
            if {$net ne "" && [dict exists $cells $name]} {
                set iterm [[dict get $cells $name] findITerm $pin]
                if {$iterm ne "NULL" && [$iterm isOutputSignal]} {
                    dict set tie_nets $net [$iterm getNet]
                }
            }
        }
    }
    dict for {name inst} $cells {
        dict set spare_names $path.$name 1
        set flop [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
        if {![dict exists $used_cells $path.$name] && $flop == [$inst isDoNotTouch]} {
            lappend touch_faults "$path.$name [expr {$flop ? {dont_touch} : {free}}]"
        }
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[dict exists $listed_pins $path.$name/$pin]} {
                if {[$iterm isInputSignal]} {
                    incr listed_inputs
                } else {
                    incr listed_outputs
                }
            } elseif {[$iterm isInputSignal]} {
                set wanted [expr {[dict exists $expected_nets $name $pin] ? [dict get $expected_nets $name $pin] : ""}]
                if {![dict exists $tie_nets $wanted] || [dict get $tie_nets $wanted] eq "NULL" || [$iterm getNet] ne [dict get $tie_nets $wanted]} {
                    lappend wrong_inputs "$path.$name/$pin"
                }
            } elseif {[$iterm isOutputSignal] && ![string match TIE* [[$inst getMaster] getName]]} {
                set others [other_pins [$iterm getNet] $iterm]
                if {[llength $others] > 0} {
                    lappend driven_outputs "$path.$name/$pin to [lindex $others 0]"
                }
            }
        }
    }
    dict for {rtl_net net} $tie_nets {
        if {$net eq "NULL"} {
            lappend shared_ties "$path $rtl_net open"
            continue
        }
        if {![$net isDoNotTouch]} {
            lappend touch_faults "$path net $rtl_net free"
        }
        foreach pin [other_pins $net ""] {
            if {[string first $path. $pin] != 0} {
                lappend shared_ties "$path $rtl_net to $pin"
            }
        }
    }
}
check spare_inputs [expr {[llength $wrong_inputs] == 0}] \
    "[llength $wrong_inputs] cluster inputs off the net that the rtl gives them from the cluster's own tie[first $wrong_inputs], $listed_inputs inputs used by the eco skipped"
check spare_tie_nets [expr {[llength $shared_ties] == 0}] \
    "[llength $shared_ties] tie nets reaching a pin outside their cluster[first $shared_ties]"
check spare_outputs [expr {[llength $driven_outputs] == 0}] \
    "[llength $driven_outputs] cluster outputs driving a net with another pin[first $driven_outputs], $listed_outputs outputs used by the eco skipped"
check spare_dont_touch [expr {[llength $touch_faults] == 0}] \
    "gates, ties and tie nets dont_touch, flops free, [llength $touch_faults] otherwise[first $touch_faults], [dict size $used_cells] cells used by the eco skipped"

# eco connections: each listed pin on the net that its entry names, and no unlisted spare pin on
# those nets; a tap on a pin that the eco moves itself is read from the base database
proc base_net_name {cell pin} {
    global base_block
    if {![info exists base_block]} {
        set base_db [odb::dbDatabase_create]
        odb::read_db $base_db $::env(SPARES_BASE_DB)
        set base_block [[$base_db getChip] getBlock]
    }
    set inst [$base_block findInst [string map {[ \\[ ] \\]} $cell]]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
        return ""
    }
    return [plain_name [[$inst findITerm $pin] getNet]]
}

set nets {}
foreach net [$block getNets] {
    dict set nets [plain_name $net] $net
}
set eco_faults $eco_setup_faults
set eco_nets {}
set outside 0
dict for {listed source} $listed_pins {
    regexp {^(.+)/([^/]+)$} $listed -> cell pin
    if {![dict exists $spare_names $cell]} {
        incr outside
    }
    if {![dict exists $instances $cell] || [[dict get $instances $cell] findITerm $pin] eq "NULL"} {
        lappend eco_faults "$listed not in the database"
        continue
    }
    set net [[[dict get $instances $cell] findITerm $pin] getNet]
    set wanted NULL
    if {[regexp {^pin:(.+)/([^/]+)$} $source -> tap_cell tap_pin]} {
        if {[dict exists $listed_pins $tap_cell/$tap_pin]} {
            if {![file exists $::env(SPARES_BASE_DB)]} {
                lappend eco_faults "$listed taps $tap_cell/$tap_pin, which the eco moves, and $::env(SPARES_BASE_DB) is missing"
                continue
            }
            set name [base_net_name $tap_cell $tap_pin]
            if {$name eq ""} {
                lappend eco_faults "$listed taps $tap_cell/$tap_pin, which has no net in $::env(SPARES_BASE_DB)"
                continue
            }
            if {[dict exists $nets $name]} {
                set wanted [dict get $nets $name]
            }
        } elseif {[dict exists $instances $tap_cell] && [[dict get $instances $tap_cell] findITerm $tap_pin] ne "NULL"} {
            set wanted [[[dict get $instances $tap_cell] findITerm $tap_pin] getNet]
        }
    } elseif {[dict exists $nets [string range $source 4 end]]} {
        set wanted [dict get $nets [string range $source 4 end]]
    }
    if {$wanted eq "NULL"} {
        lappend eco_faults "$listed wants $source, which has no net here"
        continue
    }
    dict lappend eco_nets [plain_name $wanted] $listed
    if {$net ne $wanted} {
        lappend eco_faults "$listed on [expr {$net eq "NULL" ? "no net" : [plain_name $net]}], not [plain_name $wanted] ($source)"
    }
}
dict for {name allowed} $eco_nets {
    foreach iterm [[dict get $nets $name] getITerms] {
        set pin "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
        if {[dict exists $spare_names [plain_name [$iterm getInst]]] && $pin ni $allowed} {
            lappend eco_faults "$pin on $name, unlisted"
        }
    }
}
set used_clusters [lsort -unique [lmap cell [dict keys $used_cells] { regsub {\.[^.]+$} $cell {} }]]
check spare_eco [expr {[llength $eco_faults] == 0}] \
    [format "%s, %d spare cells of %d clusters used, %d listed pins (%d outside the clusters), %d faults%s" \
        [expr {$eco_setup eq "" ? "no eco setup" : $eco_setup}] [dict size $used_cells] [llength $used_clusters] \
        [dict size $listed_pins] $outside [llength $eco_faults] [first $eco_faults]]

# revision bits: high tie, driver and low tie abutted in that order along one row, fixed, kept, at the
# floorplan's place
set group_faults {}
set groups {}
foreach path $revision_paths {
    set cells {}
    foreach {name pattern} {u_tie_high TIEHI* u_driver BUF* u_tie_low TIELO*} {
        if {[dict exists $instances $path.$name] && [string match $pattern [[[dict get $instances $path.$name] getMaster] getName]]} {
            lappend cells [dict get $instances $path.$name]
        }
    }
    if {[llength $cells] != 3} {
        lappend group_faults "$path has no TIEHI u_tie_high, BUF u_driver and TIELO u_tie_low"
        continue
    }
    dict set groups $path $cells
    set boxes [lmap inst $cells { $inst getBBox }]
    set x [[lindex $boxes 0] xMin]
    set y [[lindex $boxes 0] yMin]
    foreach box $boxes {
        if {[$box yMin] != $y || [$box xMin] != $x} {
            lappend group_faults "$path cells not abutted in one row as high tie, driver, low tie"
            break
        }
        set x [$box xMax]
    }
    foreach inst $cells {
        if {![$inst isFixed] || ![$inst isDoNotTouch]} {
            lappend group_faults "[plain_name $inst] [$inst getPlacementStatus] dont_touch [$inst isDoNotTouch]"
        }
    }
    set x [um [[lindex $boxes 0] xMin]]
    set y [um $y]
    if {![dict exists $revision_places $path] || abs([lindex [dict get $revision_places $path] 0] - $x) > 0.0005 ||
        abs([lindex [dict get $revision_places $path] 1] - $y) > 0.0005} {
        lappend group_faults [format "%s at %.3f %.3f, off the floorplan's report" $path $x $y]
    }
}
check revision_pairs [expr {[llength $revision_paths] == 4 && [dict size $revision_places] == 4 && [llength $group_faults] == 0}] \
    "[llength $revision_paths] $revision_module units, [dict size $revision_places] in the floorplan's report, [llength $group_faults] faults[first $group_faults]"

# the driver's input sits on the net of the tie that REVISION gives, and the other tie's net has no
# other pin
set value_faults {}
set bits {}
dict for {path cells} $groups {
    if {![regexp {gen_revision\[(\d+)\]} $path -> index]} {
        lappend value_faults "$path has no bit index"
        continue
    }
    lassign $cells high driver low
    set input [$driver findITerm A]
    set driving {}
    foreach inst [list $high $low] side {high low} {
        set iterm [output_iterm $inst]
        set others [other_pins [$iterm getNet] $iterm]
        if {[$iterm getNet] ne "NULL" && [$input getNet] eq [$iterm getNet]} {
            lappend driving $side
            set others [lsearch -all -inline -not -exact $others [plain_name $driver]/A]
        }
        if {[llength $others] > 0} {
            lappend value_faults "[plain_name $inst] also reaches [lindex $others 0]"
        }
    }
    set value [expr {($revision >> $index) & 1}]
    lappend bits "$index=[expr {$driving eq "high" ? 1 : ($driving eq "low" ? 0 : "?")}]"
    if {$driving ne [expr {$value ? "high" : "low"}]} {
        lappend value_faults "bit $index wants the [expr {$value ? "high" : "low"}] tie, the driver is on [expr {$driving eq "" ? "neither" : $driving}]"
    }
    set output [[$driver findITerm Y] getNet]
    if {$output eq "NULL" || [llength [other_pins $output [$driver findITerm Y]]] == 0} {
        lappend value_faults "[plain_name $driver]/Y drives nothing"
    }
}
if {$eco_revision ne "" && [lindex $eco_revision 1] != $revision} {
    lappend value_faults "the eco setup revises to [lindex $eco_revision 1]"
}
check revision_value [expr {[dict size $groups] > 0 && [llength $value_faults] == 0}] \
    [format "REVISION 4'h%X in %s, ties give %s, %d faults%s" $revision $rtl_dir/c2c_csr.sv [join $bits { }] [llength $value_faults] [first $value_faults]]

# wiring of the tie nets, read as special wiring: a V1 on each tie pin and on the driver's input, all on
# one M2 track, the driving tie joined to the input by M2 alone, the idle tie's M2 stub pointing at
# the input and ending at least the kit's M2 end-to-end spacing (0.031 um) short of the input's via,
# no other shape of any net on the track between them, and no layer above M2
proc pin_bar {iterm} {
    set bar {}
    foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        if {[$layer getName] eq "M1" && ($bar eq "" || [$rect dy] > [lindex $bar 3] - [lindex $bar 1])} {
            set bar [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    return $bar
}

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# V1 centers and M2 boxes of a net's special wiring, and whatever else it has
proc tie_wiring {net} {
    set vias {}
    set m2 {}
    set other {}
    if {[$net getWire] ne "NULL"} {
        lappend other "router wiring"
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M1" && [[$via getTopLayer] getName] eq "M2"} {
                    lappend vias [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
                    foreach box [$via getBoxes] {
                        if {[[$box getTechLayer] getName] eq "M2"} {
                            set pad [$box xMax]
                        }
                    }
                } else {
                    lappend other "via [expr {$via eq "NULL" ? [[$sbox getBlockVia] getName] : [$via getName]}]"
                }
            } elseif {[[$sbox getTechLayer] getName] eq "M2"} {
                lappend m2 [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            } else {
                lappend other [[$sbox getTechLayer] getName]
            }
        }
    }
    set pad_half [expr {[info exists pad] ? $pad : 0}]
    return [list $vias $m2 $other $pad_half]
}

# x extent of the M2 of a net on the track that runs through x, with the via pads, or {} if none
proc track_extent {m2 vias pad y x} {
    set intervals {}
    foreach box $m2 {
        lassign $box x0 y0 x1 y1
        if {$y0 <= $y && $y1 >= $y} {
            lappend intervals [list $x0 $x1]
        }
    }
    foreach via $vias {
        lassign $via vx vy
        if {$vy == $y} {
            lappend intervals [list [expr {$vx - $pad}] [expr {$vx + $pad}]]
        }
    }
    set extent {}
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval x0 x1
        if {$extent eq ""} {
            set extent $interval
        } elseif {$x0 <= [lindex $extent 1]} {
            lset extent 1 [expr {max([lindex $extent 1], $x1)}]
        } elseif {[lindex $extent 1] < $x} {
            set extent $interval
        }
    }
    if {$extent eq "" || [lindex $extent 0] > $x || [lindex $extent 1] < $x} {
        return {}
    }
    return $extent
}

set end_to_end [expr {round(0.031 * $dbu_per_micron)}]
set wire_faults {}
set gaps {}
dict for {path cells} $groups {
    lassign $cells high driver low
    set input [$driver findITerm A]
    set tie_pins [list [output_iterm $high] [output_iterm $low]]
    if {[lindex $tie_pins 0] eq "" || [[lindex $tie_pins 0] getNet] eq "NULL" || [[lindex $tie_pins 1] getNet] eq "NULL"} {
        lappend wire_faults "$path tie without a net"
        continue
    }
    set input_net [$input getNet]
    set track ""
    set found {}
    foreach iterm $tie_pins side {high low} {
        set net [$iterm getNet]
        lassign [tie_wiring $net] vias m2 other pad
        if {![$net isSpecial]} {
            lappend wire_faults "$path $side tie net not special"
        }
        foreach item [lsort -unique $other] {
            lappend wire_faults "$path $side tie net has $item"
        }
        set pin_via ""
        set input_via ""
        foreach via $vias {
            if {[inside {*}$via [pin_bar $iterm]]} {
                set pin_via $via
            } elseif {[inside {*}$via [pin_bar $input]]} {
                set input_via $via
            } else {
                lappend wire_faults "$path $side tie net has a V1 off its pins"
            }
        }
        if {$pin_via eq ""} {
            lappend wire_faults "$path $side tie has no V1 on its pin"
            continue
        }
        if {$track eq ""} {
            set track [lindex $pin_via 1]
        } elseif {[lindex $pin_via 1] != $track} {
            lappend wire_faults "$path tie V1s on different M2 tracks"
        }
        dict set found $side [list $net $pin_via $input_via $m2 $vias $pad]
    }
    if {[dict size $found] != 2} {
        continue
    }
    set driving ""
    foreach side {high low} {
        lassign [dict get $found $side] net pin_via input_via m2 vias pad
        set extent [track_extent $m2 $vias $pad $track [lindex $pin_via 0]]
        if {$net eq $input_net} {
            set driving $side
            if {$input_via eq ""} {
                lappend wire_faults "$path $side tie drives the input without a V1 on it"
            } elseif {[lindex $input_via 1] != $track} {
                lappend wire_faults "$path input V1 off the ties' track"
            } elseif {$extent eq "" || [lindex $extent 0] > min([lindex $pin_via 0], [lindex $input_via 0]) ||
                      [lindex $extent 1] < max([lindex $pin_via 0], [lindex $input_via 0])} {
                lappend wire_faults "$path $side tie not joined to the input by M2"
            } else {
                set input_pad [list [expr {[lindex $input_via 0] - $pad}] [expr {[lindex $input_via 0] + $pad}]]
            }
        } else {
            if {$input_via ne ""} {
                lappend wire_faults "$path idle $side tie net has a V1 on the input"
            }
            dict set found $side [list $net $pin_via $extent]
        }
    }
    if {$driving eq "" || ![info exists input_pad]} {
        lappend wire_faults "$path input on neither tie's wiring"
        unset -nocomplain input_pad
        continue
    }
    set idle [expr {$driving eq "high" ? "low" : "high"}]
    lassign [dict get $found $idle] net pin_via extent
    lassign $input_pad pad_left pad_right
    set x [lindex $pin_via 0]
    if {$extent eq ""} {
        lappend wire_faults "$path idle $idle tie has no M2 on its V1"
    } elseif {$x < $pad_left} {
        set gap [expr {$pad_left - [lindex $extent 1]}]
        if {[lindex $extent 1] - $x <= $pad || $gap < $end_to_end} {
            lappend wire_faults [format "%s idle %s stub ends %.3f um from the input's via, reaching %.3f um past its own" \
                $path $idle [um $gap] [um [expr {[lindex $extent 1] - $x - $pad}]]]
        }
        lappend gaps [list $path [lindex $extent 1] [expr {$track - 1}] $pad_left [expr {$track + 1}]]
    } else {
        set gap [expr {[lindex $extent 0] - $pad_right}]
        if {$x - [lindex $extent 0] <= $pad || $gap < $end_to_end} {
            lappend wire_faults [format "%s idle %s stub ends %.3f um from the input's via, reaching %.3f um past its own" \
                $path $idle [um $gap] [um [expr {$x - [lindex $extent 0] - $pad}]]]
        }
        lappend gaps [list $path $pad_right [expr {$track - 1}] [lindex $extent 0] [expr {$track + 1}]]
    }
    unset input_pad
}

# any shape of any net in a gap between an idle stub and the input's via
proc box_hits {box x0 y0 x1 y1} {
    lassign $box bx0 by0 bx1 by1
    return [expr {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1}]
}

proc on_m2 {shape} {
    if {![$shape isVia]} {
        return [expr {[[$shape getTechLayer] getName] eq "M2"}]
    }
    set via [$shape getTechVia]
    if {$via eq "NULL" && [catch {$shape getBlockVia} via]} {
        set via [$shape getVia]
    }
    return [expr {"M2" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]}]
}
# a quick pass over the decoded wires finds the nets that come near the gaps at all, and only those
# are taken apart into shapes
if {[llength $gaps] > 0} {
    set near [lrange [lindex $gaps 0] 1 4]
    foreach gap $gaps {
        lassign $gap path x0 y0 x1 y1
        set near [list [expr {min([lindex $near 0], $x0)}] [expr {min([lindex $near 1], $y0)}] \
            [expr {max([lindex $near 2], $x1)}] [expr {max([lindex $near 3], $y1)}]]
    }
    set margin [expr {round(0.2 * $dbu_per_micron)}]
    lassign $near near_x0 near_y0 near_x1 near_y1
    set near [list [expr {$near_x0 - $margin}] [expr {$near_y0 - $margin}] [expr {$near_x1 + $margin}] [expr {$near_y1 + $margin}]]
    set decoder [odb::dbWireDecoder]
    set path_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
    set point_ops [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_VIA \
        $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_RECT]
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![box_hits $near [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] || ![on_m2 $sbox]} {
                    continue
                }
                foreach gap $gaps {
                    if {[box_hits [lrange $gap 1 4] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
                        lappend wire_faults "[plain_name $net] in the gap of [lindex $gap 0]"
                    }
                }
            }
        }
        if {[$net getWire] eq "NULL"} {
            continue
        }
        set close 0
        set point {}
        $decoder begin [$net getWire]
        while {!$close && [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op in $path_ops} {
                set point {}
            } elseif {$op in $point_ops} {
                set next [lrange [$decoder getPoint] 0 1]
                if {$point eq ""} {
                    set point $next
                }
                lassign [concat $point $next] ax ay bx by
                set close [box_hits $near [expr {min($ax, $bx) - $margin}] [expr {min($ay, $by) - $margin}] \
                    [expr {max($ax, $bx) + $margin}] [expr {max($ay, $by) + $margin}]]
                set point $next
            }
        }
        if {!$close} {
            continue
        }
        set paths [odb::dbWirePathItr]
        $paths begin [$net getWire]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {![on_m2 $shape]} {
                    continue
                }
                foreach gap $gaps {
                    if {[box_hits [lrange $gap 1 4] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                        lappend wire_faults "[plain_name $net] in the gap of [lindex $gap 0]"
                    }
                }
            }
        }
    }
}
check revision_wires [expr {[dict size $groups] > 0 && [llength $gaps] == [dict size $groups] && [llength $wire_faults] == 0}] \
    "[dict size $groups] bits, each with V1 on both tie pins and the driver's input on one M2 track, an M2 bridge from the driving tie, an M2 stub from the idle one and a clear gap, [llength $wire_faults] faults[first $wire_faults]"

# decap
set decap_count 0
set decap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match DECAP* [$master getName]]} {
        incr decap_count
        set decap_area [expr {$decap_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
check decap [expr {$decap_count > 0}] [format "%d decap cells, %.2f um2" $decap_count $decap_area]

if {$failures > 0} {
    puts "spare check: $failures failed on $::env(SPARES_DB)"
    exit 1
}
puts "spare check: all passed on $::env(SPARES_DB)"
