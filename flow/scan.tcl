proc is_register {master} {
    return [expr {[$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]}]
}

# input ports behind a net, traced back through clock gates (CLK only), muxes and buffers
proc clock_sources {net} {
    global clock_source_memo
    set key [$net getId]
    if {[info exists clock_source_memo($key)]} {
        return $clock_source_memo($key)
    }
    set clock_source_memo($key) {}
    set sources {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend sources [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [is_register $master]} {
            continue
        }
        set gate [string match ICG* [$master getName]]
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || ($gate && [[$input getMTerm] getName] ne "CLK")} {
                continue
            }
            if {[$input getNet] ne "NULL"} {
                lappend sources {*}[clock_sources [$input getNet]]
            }
        }
    }
    set clock_source_memo($key) [lsort -unique $sources]
    return $clock_source_memo($key)
}

# the functional clock port of a register; scan_clk reaches every domain and does not count
proc clock_domain {inst} {
    global scan_chains
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        return {}
    }
    set domains {}
    foreach port [clock_sources $clock_net] {
        if {[dict exists $scan_chains $port]} {
            lappend domains $port
        }
    }
    return $domains
}

proc plain_name {inst} {
    return [string map {\\\[ [ \\\] ]} [$inst getName]]
}

proc scan_exclusion {inst} {
    set property [odb::dbStringProperty_find $inst scan_exclusion]
    return [expr {$property eq "NULL" ? "" : [$property getValue]}]
}

proc excluded_prefixes {units_file} {
    global scan_excluded_modules
    set prefixes {}
    set units [open $units_file]
    foreach line [split [read $units] "\n"] {
        if {[llength $line] == 2 && [lindex $line 0] in $scan_excluded_modules} {
            lappend prefixes "[lindex $line 1]."
        }
    }
    close $units
    return $prefixes
}

proc exclusion_reason {inst prefixes} {
    global flop_cell
    set master [$inst getMaster]
    foreach prefix $prefixes {
        if {[string first $prefix [$inst getName]] == 0} {
            return "inside clock controller [string trimright $prefix .]"
        }
    }
    if {[$master findMTerm RESETN] ne "NULL" || [$master findMTerm SETN] ne "NULL"} {
        return "asynchronous reset, no scan twin"
    }
    if {![string match ${flop_cell}_* [$master getName]]} {
        return "[$master getName] has no scan twin"
    }
    set domains [clock_domain $inst]
    if {[llength $domains] != 1} {
        return "clock reaches from [expr {[llength $domains] ? [join $domains ,] : {no clock port}}]"
    }
    return ""
}

proc swap_scan_flops {units_file} {
    global flop_cell scan_flop_cell scan_enable_port
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [[$block findBTerm $scan_enable_port] getNet]
    set prefixes [excluded_prefixes $units_file]
    set swapped 0
    set excluded 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![is_register $master]} {
            continue
        }
        set name [$inst getName]
        set master_name [$master getName]
        set reason [exclusion_reason $inst $prefixes]
        if {$reason ne ""} {
            odb::dbStringProperty_create $inst scan_exclusion $reason
            incr excluded
            continue
        }
        # swapMaster refuses masters with more pins, so the scan flop takes the place and name of the old one
        set scan_master [$db findMaster [string map [list $flop_cell $scan_flop_cell] $master_name]]
        set nets [lmap pin {CLK D QN} { [$inst findITerm $pin] getNet }]
        $inst rename $name.replaced
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        foreach pin {CLK D QN} net $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $scan_enable
        odb::dbInst_destroy $inst
        incr swapped
    }
    puts "scan: $swapped flops swapped to $scan_flop_cell, $excluded registers left out"
    return $swapped
}

# objects in snake order over horizontal strips, so that neighbours in the order lie close; each item
# is {x y object}, and lsort is stable, so the sort by strip keeps the order in x within each strip
proc snake_order {items strip_height} {
    set keyed {}
    foreach item $items {
        lassign $item x y object
        set strip [expr {int($y / $strip_height)}]
        lappend keyed [list $strip [expr {$strip % 2 ? -$x : $x}] $object]
    }
    return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }]
}

proc located {insts} {
    return [lmap inst $insts { list [microns [lindex [$inst getLocation] 0]] [microns [lindex [$inst getLocation] 1]] $inst }]
}

proc chain_cut {insts count} {
    set chains {}
    set total [llength $insts]
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set end [expr {($chain + 1) * $total / $count}]
        lappend chains [lrange $insts $start [expr {$end - 1}]]
        set start $end
    }
    return $chains
}

# a chain must not end on a synchronizer's first stage, which would then drive scan_out
proc move_end_off_sync {chain} {
    global sync_first_stage_pattern
    if {![string match $sync_first_stage_pattern [[lindex $chain end] getName]]} {
        return $chain
    }
    for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
        if {![string match $sync_first_stage_pattern [[lindex $chain $index] getName]]} {
            set last [lindex $chain $index]
            return [concat [lreplace $chain $index $index] [list $last]]
        }
    }
    error "chain holds only synchronizer first stages"
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    if {[$bterm getNet] eq "NULL"} {
        $bterm connect [odb::dbNet_create $block $name]
    }
    return [$bterm getNet]
}

proc output_net {block iterm name} {
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block $name]
    }
    return [$iterm getNet]
}

proc stitch_scan_chains {report strip_height} {
    global scan_chains scan_flop_cell scan_in_port scan_out_port
    set block [ord::get_db_block]
    foreach domain [dict keys $scan_chains] {
        set flops($domain) {}
    }
    foreach inst [$block getInsts] {
        if {[string match ${scan_flop_cell}_* [[$inst getMaster] getName]]} {
            lappend flops([lindex [clock_domain $inst] 0]) $inst
        }
    }

    set index 0
    set chain_lines {}
    set cell_lines {}
    dict for {domain count} $scan_chains {
        if {[llength $flops($domain)] < $count} {
            error "$domain has [llength $flops($domain)] scan flops for $count chains"
        }
        foreach chain [chain_cut [snake_order [located $flops($domain)] $strip_height] $count] {
            set chain [move_end_off_sync $chain]
            set previous [port_net $block $scan_in_port\[$index\]]
            set position 0
            foreach inst $chain {
                [$inst findITerm SI] connect $previous
                set previous [output_net $block [$inst findITerm QN] scan_chain_${index}_$position]
                lappend cell_lines "cell $index $position [plain_name $inst]"
                incr position
            }

            # scan_out leaves the tie cell of the rtl for the last flop
            set bterm [$block findBTerm $scan_out_port\[$index\]]
            set tie [$bterm getNet]
            $bterm disconnect
            if {[llength [$previous getBTerms]] > 0} {
                error "last flop of chain $index already drives a port"
            }
            $bterm connect $previous
            if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
                set driver [[lindex [$tie getITerms] 0] getInst]
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $tie
            }
            lappend chain_lines "chain $index $domain [llength $chain] $scan_in_port\[$index\] $scan_out_port\[$index\]"
            incr index
        }
    }

    set nonscan_lines {}
    foreach inst [$block getInsts] {
        set reason [scan_exclusion $inst]
        if {$reason ne ""} {
            lappend nonscan_lines "nonscan [plain_name $inst] $reason"
        }
    }

    set file [open $report w]
    puts $file "# scan chains of [$block getName], written by the flow after global placement"
    puts $file "# chain INDEX DOMAIN LENGTH SCAN_IN SCAN_OUT"
    puts $file "# cell INDEX POSITION INSTANCE, position 0 takes scan_in and the last drives scan_out"
    puts $file "# instances are named as in the netlist, without verilog escapes"
    puts $file "# nonscan INSTANCE REASON"
    puts $file "# every cell is $scan_flop_cell with only QN, so each cell inverts: a bit shifted in at scan_in"
    puts $file "# reaches scan_out after LENGTH clocks, complemented when LENGTH is odd"
    puts $file "# shift is on scan_clk with scan_en high and test_mode high"
    puts $file [join $chain_lines "\n"]
    puts $file [join $cell_lines "\n"]
    puts $file [join $nonscan_lines "\n"]
    close $file
    puts "scan: $index chains stitched, [llength $cell_lines] flops, [llength $nonscan_lines] registers not scanned"
}

# scan_en reaches every scan flop and clock gate; a tree of buffers over groups of neighbouring loads
# keeps its delay within the shift budget, where repair_design strings one long chain, so the buffers
# that the timing-driven placement left on it go first
proc buffer_scan_enable {master_name fanout strip_height} {
    global scan_enable_port
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set net [[$block findBTerm $scan_enable_port] getNet]
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set branch [[$inst findITerm Y] getNet]
            foreach load [$branch getITerms] {
                if {[$load isInputSignal]} {
                    $load disconnect
                    $load connect $net
                }
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $branch
            incr removed
            set found 1
        }
    }

    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list [microns $x] [microns $y] $iterm]
        }
    }
    set level 0
    while {[llength $loads] > $fanout} {
        set ordered [snake_order $loads $strip_height]
        set next {}
        set index 0
        foreach group [chain_cut $ordered [expr {([llength $ordered] + $fanout - 1) / $fanout}]] {
            # a cell and a net of one name stop the netlist readers
            set buffer [odb::dbInst_create $block $master scan_enable_buffer_${level}_$index]
            set branch [odb::dbNet_create $block scan_enable_${level}_$index]
            [$buffer findITerm Y] connect $branch
            set x 0.0
            set y 0.0
            foreach iterm $group {
                lassign [$iterm getAvgXY] found load_x load_y
                set x [expr {$x + [microns $load_x] / [llength $group]}]
                set y [expr {$y + [microns $load_y] / [llength $group]}]
                $iterm disconnect
                $iterm connect $branch
            }
            $buffer setLocation [dbu $x] [dbu $y]
            $buffer setPlacementStatus PLACED
            set input [$buffer findITerm A]
            $input connect $net
            lappend next [list $x $y $input]
            incr index
        }
        set loads $next
        set strip_height [expr {$strip_height * sqrt($fanout)}]
        incr level
    }
    puts "scan: scan_en buffered in $level levels, $removed placement buffers removed from it"
}
