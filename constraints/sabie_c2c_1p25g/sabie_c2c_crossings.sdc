# resets
# each reset is asserted asynchronously into its reset synchronizers, and in test mode drives its
# domain directly while the tester holds it, so it is bounded rather than clocked
set_max_delay 700 -ignore_clock_latency -from [get_ports *_rst_n]
set_false_path -hold -from [get_ports *_rst_n]

# held ports
# the mode's held_inputs and held_outputs are clocked by nothing in it, because the tester holds
# them or nobody reads them, so they are bounded like asynchronous ports
set_max_delay 700 -ignore_clock_latency -from $held_inputs
set_false_path -hold -from $held_inputs
set_max_delay 700 -ignore_clock_latency -to $held_outputs
set_false_path -hold -to $held_outputs

# crossings
# the clocks are asynchronous, and every crossing is a gray pointer or counter, a level through a
# two-flop synchronizer or data held under a synchronized handshake, so each pair of clocks gets a
# bound on its data path and no hold check
# a gray count launched on core_clk steps every 800 ps, and the bound leaves out the launch and
# capture skews, so crossings launched there are bounded at the period less both skew targets (80 ps
# each), rounded down to 600 ps; the others take 700 ps, which is below the core period

# tx fifo commit word and request toggle, credit counters, flush report
set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]

# tx fifo read pointer and commit acknowledge, link state levels, drop counter
set_max_delay 700 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]

# rx fifo commit word and request toggle, doorbell credit and error counters
set_max_delay 700 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]

# rx fifo commit acknowledge
set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# receiver enable level
set_max_delay 700 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks rx_clk]

# lock and stop levels, flit credit counter
set_max_delay 700 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks link_clk]

# csr response toggle and data, core reset level
set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# csr request toggle and data
set_max_delay 700 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# occ capture trigger, and in capture the rx and ring domains into core and link
set_max_delay 700 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks {core_clk link_clk}]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {core_clk link_clk}]

# in capture, core and link into the rx and ring domains
set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks scan_clk]
set_max_delay 700 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks {core_clk link_clk}] -to [get_clocks scan_clk]
