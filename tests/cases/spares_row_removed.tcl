# the fourth row of clusters removed, leaving a band twice the row pitch without spares
foreach inst [$block getInsts] {
    if {[regexp {^gen_spare\[(12|13|14|15)\]\.u_spare\.} [plain_name $inst]]} {
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 0
            }
        }
        odb::dbInst_destroy $inst
    }
}
