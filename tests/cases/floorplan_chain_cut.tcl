# chain 3 cut at its tenth cell, so the rest of it hangs from no scan input
set report [open $::env(CHECK_SCAN_REPORT)]
foreach line [split [read $report] "\n"] {
    if {[lrange $line 0 2] eq {cell 3 9}} {
        set name [string map {[ \\[ ] \\]} [lindex $line 3]]
    }
}
close $report
[[$placed_block findInst $name] findITerm SI] disconnect
