# every regular threshold cell that the resizer may touch swapped to its super-low threshold twin
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_R $name] && ![string match FILLER* $name] && ![string match TAPCELL* $name] &&
        ![$inst isDoNotTouch]} {
        set twin [[ord::get_db] findMaster [regsub {_R$} $name _SL]]
        if {$twin ne "NULL"} {
            $inst swapMaster $twin
        }
    }
}
