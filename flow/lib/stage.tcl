proc stage_begin {name} {
    global stage_name stage_start
    set stage_name $name
    set stage_start [clock milliseconds]
    file mkdir $::env(BUILD_DIR)/reports
}

proc stage_end {} {
    global stage_name stage_start
    set seconds [expr {([clock milliseconds] - $stage_start) / 1000.0}]
    set runtime [open $::env(BUILD_DIR)/reports/runtime_$stage_name.txt w]
    puts $runtime [format "%s %.1f s" $stage_name $seconds]
    close $runtime
    puts [format "stage %s took %.1f s" $stage_name $seconds]
}

# odb writes go through a temporary name, so make never sees half a database
proc write_stage_db {path} {
    write_db $path.tmp
    file rename -force $path.tmp $path
}

proc report_file {name} {
    return $::env(BUILD_DIR)/reports/$name
}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}

proc macro_instances {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    return $macros
}

# the kit macro sits one level below its wrapper instance, which may lie at any depth
proc find_macro {wrapper} {
    foreach inst [macro_instances] {
        if {[regexp "(^|\\.)$wrapper\\.\[^.\]+\$" [$inst getName]]} {
            return $inst
        }
    }
    error "no macro under $wrapper"
}

# bus bits in index order, so that pins of a bus lie in sequence along the edge
proc sorted_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && [lsearch -exact $names $name] < 0} {
                lappend names $name
            }
        }
    }
    return [lsort -command compare_bits $names]
}

proc compare_bits {a b} {
    regexp {^([^\[]*)(?:\[([0-9]+)\])?$} $a -> base_a index_a
    regexp {^([^\[]*)(?:\[([0-9]+)\])?$} $b -> base_b index_b
    if {$base_a ne $base_b} {
        return [string compare $base_a $base_b]
    }
    if {$index_a eq "" || $index_b eq ""} {
        return [string compare $index_a $index_b]
    }
    return [expr {$index_a - $index_b}]
}

# supply pins that no net reaches stop the flow
proc require_supplies_connected {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open] > 0} {
        error "[llength $open] supply pins unconnected, first [lrange $open 0 9]"
    }
}

# macros inside the core, on the manufacturing grid, in R0 or MX, apart by at least the spacing
proc require_legal_macros {spacing} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set macros [macro_instances]
    set faults {}
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {![$inst isFixed]} {
            lappend faults "$name is not fixed"
        }
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            lappend faults "$name is in [$inst getOrient]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name is outside the core"
        }
        foreach value [$inst getLocation] {
            if {$value % $grid != 0} {
                lappend faults "$name is off the manufacturing grid"
            }
        }
        foreach other $macros {
            if {$other eq $inst} {
                continue
            }
            set other_box [$other getBBox]
            set gap [dbu $spacing]
            if {[$box xMin] < [$other_box xMax] + $gap && [$other_box xMin] < [$box xMax] + $gap &&
                [$box yMin] < [$other_box yMax] + $gap && [$other_box yMin] < [$box yMax] + $gap} {
                lappend faults "$name is closer than $spacing um to [$other getName]"
            }
        }
    }
    if {[llength $faults] > 0} {
        error "illegal macros: [join [lsort -unique $faults] {; }]"
    }
}
