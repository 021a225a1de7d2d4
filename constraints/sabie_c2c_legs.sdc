# clock mux legs
# the flow times every mode at once with test_mode and scan_en free, so each occ and test mux
# passes several clocks into one tree
# each leg gets its own clock on its mux input pin, and the legs of one mux are physically
# exclusive, so nothing is timed from one leg to another

# occ a
create_generated_clock -name core_clk_func -source [get_ports core_clk] -master_clock core_clk -divide_by 1 [get_pins u_occ_a.u_mode_mux.u_mux/A1]
create_generated_clock -name core_clk_pulse -source [get_ports core_clk] -master_clock core_clk -divide_by 1 [get_pins u_occ_a.u_scan_mux.u_mux/A1]
create_generated_clock -name core_clk_shift -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 [get_pins u_occ_a.u_scan_mux.u_mux/B1]

# occ b
create_generated_clock -name link_clk_func -source [get_ports link_clk] -master_clock link_clk -divide_by 1 [get_pins u_occ_b.u_mode_mux.u_mux/A1]
create_generated_clock -name link_clk_pulse -source [get_ports link_clk] -master_clock link_clk -divide_by 1 [get_pins u_occ_b.u_scan_mux.u_mux/A1]
create_generated_clock -name link_clk_shift -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 [get_pins u_occ_b.u_scan_mux.u_mux/B1]

# rx and ring test muxes
create_generated_clock -name rx_clk_func -source [get_ports rx_clk] -master_clock rx_clk -divide_by 1 [get_pins u_rx_test_mux.u_mux/A1]
create_generated_clock -name rx_clk_test -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 [get_pins u_rx_test_mux.u_mux/B1]
create_generated_clock -name ring_clk_func -source [get_ports ring_clk] -master_clock ring_clk -divide_by 1 [get_pins u_ring_test_mux.u_mux/A1]
create_generated_clock -name ring_clk_test -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 [get_pins u_ring_test_mux.u_mux/B1]

# leg uncertainty
set_clock_uncertainty -setup 25 [get_clocks {core_clk_func core_clk_pulse}]
set_clock_uncertainty -setup 30 [get_clocks {link_clk_func link_clk_pulse rx_clk_func ring_clk_func}]
set_clock_uncertainty -setup 30 [get_clocks {core_clk_shift link_clk_shift rx_clk_test ring_clk_test}]
set_clock_uncertainty -hold 10 [get_clocks {*_func *_pulse *_shift *_test}]

# each occ's mode mux passes its functional leg or its test legs, never both
set_clock_groups -physically_exclusive -group core_clk_func -group {core_clk_pulse core_clk_shift}
set_clock_groups -physically_exclusive -group link_clk_func -group {link_clk_pulse link_clk_shift}

# each occ's scan mux passes the pulse leg or scan_clk, never both
set_clock_groups -physically_exclusive -group core_clk_pulse -group core_clk_shift
set_clock_groups -physically_exclusive -group link_clk_pulse -group link_clk_shift

# each test mux passes its functional clock or scan_clk, never both
set_clock_groups -physically_exclusive -group rx_clk_func -group rx_clk_test
set_clock_groups -physically_exclusive -group ring_clk_func -group ring_clk_test
