# an M2 wire of another net in the gap between the idle stub of revision bit 0 and the driver's input
set driver [[$block findInst "u_csr.gen_revision\\\[0\\\].u_revision_bit.u_driver"] getBBox]
set technology [[ord::get_db] getTech]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M2" && [$box yMin] >= [$driver yMin] && [$box yMax] <= [$driver yMax] &&
        [$box xMax] >= [$driver xMin] - 200 && [$box xMin] <= [$driver xMax] + 200} {
        set gap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
lassign $gap x0 y0 x1 y1
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create [odb::dbNet_create $block gap_probe]]
$encoder newPath [$technology findLayer M2] ROUTED
$encoder addPoint [expr {($x0 + $x1) / 2 - 1}] [expr {($y0 + $y1) / 2}]
$encoder addPoint [expr {($x0 + $x1) / 2 + 1}] [expr {($y0 + $y1) / 2}]
$encoder end
