# the idle tie of revision bit 3 keeps its V1 but loses the M2 stub
set path "u_csr.gen_revision\\\[3\\\].u_revision_bit"
set input_net [[[$block findInst $path.u_driver] findITerm A] getNet]
foreach {cell pin} {u_tie_high H u_tie_low L} {
    set net [[[$block findInst $path.$cell] findITerm $pin] getNet]
    if {$net eq "NULL" || $net eq $input_net} {
        continue
    }
    set vias {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                lappend vias [list [$sbox getTechVia] [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
            }
        }
        odb::dbSWire_destroy $swire
    }
    set swire [odb::dbSWire_create $net FIXED]
    foreach item $vias {
        odb::dbSBox_create $swire {*}$item NONE
    }
}
