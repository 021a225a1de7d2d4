# 25000 more placed cells, which take the spare share below 1%
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
for {set index 0} {$index < 25000} {incr index} {
    set inst [odb::dbInst_create $block $master share_case_$index]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
}
