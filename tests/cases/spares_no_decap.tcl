# decap removed, as a refill with filler alone would leave it
foreach inst [$block getInsts] {
    if {[string match DECAP* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}
