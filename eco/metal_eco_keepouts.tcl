# corner spacing markers between a changed net and any other net become keep-outs for the next round
lassign $argv report_path changed_path keepouts_path

set file [open $changed_path]
set changed {}
foreach name [lsearch -all -inline -not -exact [split [string trim [read $file]] "\n"] ""] {
    dict set changed [string map {\\[ [ \\] ]} $name] 1
}
close $file

set file [open $report_path]
set text [read $file]
close $file
set margin 0.05
set added 0
set keepouts [open $keepouts_path a]
foreach block [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    if {![regexp {^\s*Corner Spacing} $block]} {
        continue
    }
    if {![regexp {srcs:([^\n]*)} $block -> sources] ||
        ![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $block -> x0 y0 x1 y1 layer]} {
        error "unparsed marker: $block"
    }
    set touches 0
    foreach source [regexp -all -inline {net:\S+} $sources] {
        if {[dict exists $changed [string map {\\[ [ \\] ]} [string range $source 4 end]]]} {
            set touches 1
        }
    }
    if {$touches} {
        puts $keepouts [format "%s %.3f %.3f %.3f %.3f" $layer [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
            [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
        incr added
    }
}
close $keepouts
puts $added
