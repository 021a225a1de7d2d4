source constraints/sabie_c2c_1p25g/sabie_c2c_clocks.sdc

# test_mode and scan_en are both high in scan shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# each occ's mode mux is selected by the flop mode_select, which case analysis on test_mode does
# not pass, so the select pins are held at the value the flop settles to
set_case_analysis 1 [get_pins u_occ_*.u_mode_mux.u_mux/B2]
set_case_analysis 1 [get_pins u_occ_*.u_mode_mux.u_select_inverter/A]

source constraints/sabie_c2c_ports.sdc
source /opt/signoff/sdc.tcl

# scan chains, north edge
set scan_reference [at_mean_arrival scan_clk]
set_input_delay {*}$scan_reference -max 3000 [get_ports scan_in*]
set_input_delay {*}$scan_reference -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_reference -max 3000 [get_ports scan_out*]
set_output_delay {*}$scan_reference -min 0 [get_ports scan_out*]

# axi, phy and register ring, held
# every register takes its scan input, and the tester holds the functional ports
set held_inputs [get_ports -filter "direction == input" {s_axi_* phy_rx_data* ring_in_*}]
set held_outputs [get_ports -filter "direction == output" {s_axi_* mbox_irq phy_tx_data* ring_out_*}]

source constraints/sabie_c2c_1p25g/sabie_c2c_crossings.sdc
