# the loads come from the project's ports file again instead of the copy
lassign $argv source target
set file [open $source]
set text [read $file]
close $file
if {![regsub {\n# loads\n(set_load [^\n]*\n)+} $text "\nsource constraints/sabie_c2c_ports.sdc\n" text]} {
    error "no loads in $source"
}
set file [open $target w]
puts -nonewline $file $text
close $file
