# the interrupt's budget names a port that the block does not have
lassign $argv source target
set file [open $source]
set text [read $file]
close $file
if {![regsub {\[get_ports mbox_irq\]} $text {[get_ports mbox_interrupt]} text]} {
    error "no mbox_irq budget in $source"
}
set file [open $target w]
puts -nonewline $file $text
close $file
