# cluster 9 two sites east of its place, still firm
foreach inst [$block getInsts] {
    if {[string first "gen_spare\[9\].u_spare." [plain_name $inst]] == 0} {
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + round(0.108 * $dbu_per_micron)}] $y
        $inst setPlacementStatus $status
    }
}
