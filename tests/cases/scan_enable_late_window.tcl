# scan_en is allowed to change as late as 5 ns after the falling edge of scan_clk, which is the next
# rising edge, so every path into an SE pin or a scan mux select misses the window by its own delay
set_input_delay {*}[at_mean_arrival core_clk_shift] -clock_fall -max 5000 [get_ports scan_en]
