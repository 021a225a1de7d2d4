# the M2 stub and via of the unused tie of revision bit 2 removed
foreach side {high low} {
    set tie [$block findInst "u_csr.gen_revision\\\[2\\\].u_revision_bit.u_tie_$side"]
    set net [[$tie findITerm [expr {$side eq "high" ? "H" : "L"}]] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
