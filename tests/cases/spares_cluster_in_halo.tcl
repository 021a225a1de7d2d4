# cluster 8 moved east to 1 um from the west edge of the read remap macro
foreach inst [$block getInsts] {
    if {[string match *u_remap_rd.u_ram [$inst getName]]} {
        set macro_west [[$inst getBBox] xMin]
    }
}
set cells {}
set east 0
foreach inst [$block getInsts] {
    if {[string first "gen_spare\[8\].u_spare." [plain_name $inst]] == 0} {
        lappend cells $inst
        set east [expr {max($east, [[$inst getBBox] xMax])}]
    }
}
set shift [expr {$macro_west - $dbu_per_micron - $east}]
foreach inst $cells {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $shift}] $y
    $inst setPlacementStatus $status
}
