# the interrupt loses its output budget, so mbox_irq is an unconstrained endpoint
lassign $argv source target
set file [open $source]
set lines [split [read $file] \n]
close $file
set kept [lsearch -all -inline -not -regexp $lines {^set_output_delay .*\[get_ports mbox_irq\]}]
if {[llength $kept] == [llength $lines]} {
    error "no mbox_irq budget in $source"
}
set file [open $target w]
puts -nonewline $file [join $kept \n]
close $file
