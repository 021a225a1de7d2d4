read_db $::env(SCAN_DB)

# fill and taps have no logic model
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match TAPCELL* $master]} {
        odb::dbInst_destroy $inst
    }
}
write_verilog $::env(SCAN_NETLIST)
