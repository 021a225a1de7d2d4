# cluster 3 left to the placer
foreach inst [$block getInsts] {
    if {[string first "gen_spare\[3\].u_spare." [plain_name $inst]] == 0} {
        $inst setPlacementStatus PLACED
    }
}
