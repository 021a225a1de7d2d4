# the unused tie of revision bit 3 keeps its V1 but loses the M2 stub
set technology [[ord::get_db] getTech]
foreach side {high low} {
    set tie [$block findInst "u_csr.gen_revision\\\[3\\\].u_revision_bit.u_tie_$side"]
    set net [[$tie findITerm [expr {$side eq "high" ? "H" : "L"}]] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [$net getWire] eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_TECH_VIA} {
            set via [lrange [$decoder getPoint] 0 1]
        }
    }
    odb::dbWire_destroy [$net getWire]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [$technology findLayer M1] ROUTED
    $encoder addPoint {*}$via
    $encoder addTechVia [$technology findVia VIA12]
    $encoder end
}
