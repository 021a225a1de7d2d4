source constraints/sabie_c2c_1p25g/sabie_c2c_clocks.sdc

# test_mode is high and scan_en low in at-speed capture
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# each occ's mode mux is selected by the flop mode_select, which case analysis on test_mode does
# not pass, so the select pins are held at the value the flop settles to
set_case_analysis 1 [get_pins u_occ_*.u_mode_mux.u_mux/B2]
set_case_analysis 1 [get_pins u_occ_*.u_mode_mux.u_select_inverter/A]

source constraints/sabie_c2c_ports.sdc
source /opt/signoff/sdc.tcl

# axi slave and interrupt, west edge
set core_reference [at_mean_arrival core_clk]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$core_reference -max 355 $axi_inputs
set_input_delay {*}$core_reference -min 0 $axi_inputs
set_output_delay {*}$core_reference -max 355 $axi_outputs
set_output_delay {*}$core_reference -min 0 $axi_outputs
set_output_delay {*}$core_reference -max 355 [get_ports mbox_irq]
set_output_delay {*}$core_reference -min 0 [get_ports mbox_irq]

# phy transmit, east edge, against the clock at the pins
set_output_delay -clock link_clk -max 350 [get_ports phy_tx_data*]
set_output_delay -clock link_clk -min 0 [get_ports phy_tx_data*]

# phy receive, register ring and scan chains, held
# the rx and ring domains capture on scan_clk while the tester holds their ports, scan_in is not
# selected while scan_en is low, and scan_out is read only in shift
set held_inputs [get_ports {phy_rx_data* ring_in_* scan_in*}]
set held_outputs [get_ports {ring_out_* scan_out*}]

source constraints/sabie_c2c_1p25g/sabie_c2c_crossings.sdc
