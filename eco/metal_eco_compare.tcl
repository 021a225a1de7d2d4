lassign $argv base_path eco_path report_path

# a shape is its layer, box and net; counts go up for the base and down for the eco
set shapes {}
set cells {}
foreach {path step} [list $base_path 1 $eco_path -1] {
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[string match "cell *" $line]} {
            dict set cells [lindex $line 1] $step [lrange $line 2 end]
        } else {
            dict incr shapes $line $step
        }
    }
    close $file
}

# cells
set cell_counts {added 0 removed 0 moved 0 changed_master 0 changed_status 0}
dict for {name sides} $cells {
    if {![dict exists $sides 1]} {
        dict incr cell_counts added
    } elseif {![dict exists $sides -1]} {
        dict incr cell_counts removed
    } else {
        lassign [dict get $sides 1] master x y orient status
        lassign [dict get $sides -1] eco_master eco_x eco_y eco_orient eco_status
        if {$master ne $eco_master} {
            dict incr cell_counts changed_master
        }
        if {[list $x $y $orient] ne [list $eco_x $eco_y $eco_orient]} {
            dict incr cell_counts moved
        }
        if {$status ne $eco_status} {
            dict incr cell_counts changed_status
        }
    }
}

# differences by net, then by geometry alone: a box that only changed its net is counted apart
set by_net {}
set by_box {}
dict for {line count} $shapes {
    if {$count == 0} {
        continue
    }
    lassign $line layer x0 y0 x1 y1 net
    dict lappend by_net $net [list $layer $count]
    dict incr by_box [list $layer $x0 $y0 $x1 $y1] $count
}
set removed {}
set added {}
set layer_nets {}
dict for {box count} $by_box {
    set layer [lindex $box 0]
    if {$count > 0} {
        dict incr removed $layer $count
    } elseif {$count < 0} {
        dict incr added $layer [expr {-$count}]
    }
}
foreach net [dict keys $by_net] {
    foreach item [dict get $by_net $net] {
        dict set layer_nets [lindex $item 0] $net 1
    }
}

proc layer_order {a b} {
    regexp {^([A-Za-z]+)([0-9]*)$} $a -> a_kind a_level
    regexp {^([A-Za-z]+)([0-9]*)$} $b -> b_kind b_level
    set a_rank [expr {($a_level eq "" ? 0 : $a_level) * 2 + ($a_kind eq "V")}]
    set b_rank [expr {($b_level eq "" ? 0 : $b_level) * 2 + ($b_kind eq "V")}]
    return [expr {$a_rank - $b_rank}]
}

set report [open $report_path w]
puts $report [format "cells added %d removed %d moved %d changed_master %d changed_status %d" {*}[dict values $cell_counts]]
puts $report [format "%-6s %9s %9s %6s" layer removed added nets]
foreach layer [lsort -unique -command layer_order [concat [dict keys $removed] [dict keys $added] [dict keys $layer_nets]]] {
    puts $report [format "%-6s %9d %9d %6d" $layer [expr {[dict exists $removed $layer] ? [dict get $removed $layer] : 0}] \
        [expr {[dict exists $added $layer] ? [dict get $added $layer] : 0}] \
        [expr {[dict exists $layer_nets $layer] ? [dict size [dict get $layer_nets $layer]] : 0}]]
}
puts $report "# by net: layer -removed/+added"
foreach net [lsort [dict keys $by_net]] {
    set net_removed {}
    set net_added {}
    foreach item [dict get $by_net $net] {
        lassign $item layer count
        dict incr net_removed $layer 0
        dict incr net_added $layer 0
        if {$count > 0} {
            dict incr net_removed $layer $count
        } else {
            dict incr net_added $layer [expr {-$count}]
        }
    }
    set text {}
    foreach layer [lsort -command layer_order [dict keys $net_removed]] {
        lappend text [format "%s -%d/+%d" $layer [dict get $net_removed $layer] [dict get $net_added $layer]]
    }
    puts $report "$net  [join $text {, }]"
}
close $report
