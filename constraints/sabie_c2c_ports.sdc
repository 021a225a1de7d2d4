# drivers, clocks included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# loads
set_load 10 [get_ports -filter "direction == output" s_axi_*]
set_load 10 [get_ports mbox_irq]
set_load 5 [get_ports phy_tx_data*]
set_load 10 [get_ports ring_out_*]
set_load 10 [get_ports scan_out*]
