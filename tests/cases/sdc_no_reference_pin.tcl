# the budgets count from the clock port again, as write_sdc left them
lassign $argv source target
set file [open $source]
set text [read $file]
close $file
if {![regsub -all { -reference_pin \[get_pins \{[^\}]*\}\]} $text "" text]} {
    error "no reference pin in $source"
}
set file [open $target w]
puts -nonewline $file $text
close $file
