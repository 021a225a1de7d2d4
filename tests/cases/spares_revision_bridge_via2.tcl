# a V2 dropped on the middle of the M2 bridge of revision bit 1, with its M3 pad
set path "u_csr.gen_revision\\\[1\\\].u_revision_bit"
set net [[[$block findInst $path.u_driver] findITerm A] getNet]
set technology [[ord::get_db] getTech]
foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M2"} {
            set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
            set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        }
    }
    set target $swire
}
odb::dbSBox_create $target [$technology findVia VIA23] $x $y NONE
