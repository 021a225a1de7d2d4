# four delay cells ahead of one core register's clock pin, 200 ps or more late
set sink [lindex [get_pins -of_objects [get_cells u_burst_split.*] -filter "direction == input && is_clock"] 0]
for {set stage 0} {$stage < 4} {incr stage} {
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $sink -buffer_name case_delay_$stage -net_name case_delay_net_$stage
}
