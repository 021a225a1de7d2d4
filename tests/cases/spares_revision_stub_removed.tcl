# the V1 and M2 stub of the idle tie of revision bit 2 removed
set path "u_csr.gen_revision\\\[2\\\].u_revision_bit"
set input_net [[[$block findInst $path.u_driver] findITerm A] getNet]
foreach {cell pin} {u_tie_high H u_tie_low L} {
    set net [[[$block findInst $path.$cell] findITerm $pin] getNet]
    if {$net ne "NULL" && $net ne $input_net} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
}
