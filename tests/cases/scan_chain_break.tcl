# the link chain opened at its middle flop, so the rest of it hangs from no scan input
set report [open $::env(BUILD_DIR)/reports/scan_chains.txt]
foreach line [split [read $report] "\n"] {
    if {[lrange $line 0 2] eq {cell 12 232}} {
        set name [string map {[ \\[ ] \\]} [lindex $line 3]]
    }
}
close $report
[[$block findInst $name] findITerm SI] disconnect
