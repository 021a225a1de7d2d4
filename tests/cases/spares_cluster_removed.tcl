# cluster 17 removed from the netlist
foreach inst [$block getInsts] {
    if {[string first "gen_spare\[17\].u_spare." [plain_name $inst]] == 0} {
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 0
            }
        }
        odb::dbInst_destroy $inst
    }
}
