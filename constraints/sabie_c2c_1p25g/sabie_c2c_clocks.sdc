# port clocks
create_clock -name core_clk -period 800 [get_ports core_clk]
create_clock -name link_clk -period 1000 [get_ports link_clk]
create_clock -name rx_clk -period 1000 [get_ports rx_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# uncertainty
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks {link_clk rx_clk ring_clk scan_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk link_clk rx_clk ring_clk scan_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the kit has only typical views of the two sram macros, so their delays carry 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
