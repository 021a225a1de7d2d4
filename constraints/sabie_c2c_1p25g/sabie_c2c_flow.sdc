source constraints/sabie_c2c_1p25g/sabie_c2c_clocks.sdc
source constraints/sabie_c2c_legs.sdc
source constraints/sabie_c2c_ports.sdc
source /opt/signoff/sdc.tcl

# axi slave and interrupt, west edge, on the functional and pulse legs
set functional_reference [at_mean_arrival core_clk_func]
set pulse_reference [at_mean_arrival core_clk_pulse]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set core_outputs [concat [get_ports -filter "direction == output" s_axi_*] [get_ports mbox_irq]]
set_input_delay {*}$functional_reference -max 355 $axi_inputs
set_input_delay {*}$functional_reference -min 0 $axi_inputs
set_input_delay {*}$pulse_reference -max 355 -add_delay $axi_inputs
set_input_delay {*}$pulse_reference -min 0 -add_delay $axi_inputs
set_output_delay {*}$functional_reference -max 355 $core_outputs
set_output_delay {*}$functional_reference -min 0 $core_outputs
set_output_delay {*}$pulse_reference -max 355 -add_delay $core_outputs
set_output_delay {*}$pulse_reference -min 0 -add_delay $core_outputs

# phy, east edge, against the clocks at the pins
set_output_delay -clock link_clk -max 350 [get_ports phy_tx_data*]
set_output_delay -clock link_clk -min 0 [get_ports phy_tx_data*]
set_input_delay -clock rx_clk -max 350 [get_ports phy_rx_data*]
set_input_delay -clock rx_clk -min 0 [get_ports phy_rx_data*]

# register ring, north edge
set ring_reference [at_mean_arrival ring_clk_func]
set_input_delay {*}$ring_reference -max 2200 [get_ports ring_in_*]
set_input_delay {*}$ring_reference -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_reference -max 2200 [get_ports ring_out_*]
set_output_delay {*}$ring_reference -min 0 [get_ports ring_out_*]

# scan chains, north edge, each against its domain's shift leg
# chains 0 to 11 are on core_clk, 12 on link_clk, 13 and 14 on rx_clk and 15 on ring_clk
foreach {leg chains} {core_clk_shift {0 1 2 3 4 5 6 7 8 9 10 11} link_clk_shift {12} rx_clk_test {13 14} ring_clk_test {15}} {
    set chain_reference [at_mean_arrival $leg]
    set chain_inputs [get_ports [lmap chain $chains { string cat scan_in \[ $chain \] }]]
    set chain_outputs [get_ports [lmap chain $chains { string cat scan_out \[ $chain \] }]]
    set_input_delay {*}$chain_reference -max 3000 $chain_inputs
    set_input_delay {*}$chain_reference -min 0 $chain_inputs
    set_output_delay {*}$chain_reference -max 3000 $chain_outputs
    set_output_delay {*}$chain_reference -min 0 $chain_outputs
}

# scan enable, changed only while scan_clk is low
set shift_reference [at_mean_arrival core_clk_shift]
set_input_delay {*}$shift_reference -clock_fall -max 3000 [get_ports scan_en]
set_input_delay {*}$shift_reference -clock_fall -min 1000 [get_ports scan_en]

# scan_en is steady while the functional and pulse legs run, and its changes are timed against
# the shift legs at the same pins, so its paths into the other legs are not timed
set_false_path -from [get_ports scan_en] -to [get_clocks {*_func *_pulse}]

# scan mux gating check
# scan_en drives each occ's scan mux select directly, so it must settle before scan_clk rises and
# change only after scan_clk falls
# the data check on the scan leg is moved from the zero-cycle edge to the next rising edge, because
# scan_en is launched from the falling one, and the pulse leg, asynchronous to scan_clk, is left to
# the tester's rule
foreach occ {u_occ_a u_occ_b} {
    set_data_check -rise_from [get_pins $occ.u_scan_mux.u_mux/B1] -to [get_pins $occ.u_scan_mux.u_mux/B2] -setup 0
    set_data_check -fall_from [get_pins $occ.u_scan_mux.u_mux/B1] -to [get_pins $occ.u_scan_mux.u_mux/B2] -hold 0
}
set_multicycle_path -setup 1 -from [get_ports scan_en] -through [get_pins u_occ_*.u_scan_mux.u_mux/B2]
set_multicycle_path -hold -1 -from [get_ports scan_en] -through [get_pins u_occ_*.u_scan_mux.u_mux/B2]

# clock mux selects
# every clock mux select is static while its clocks run (test_mode, mode_select) or is checked at
# the pin (scan_en), so no data path runs from a select into a clock tree
set clock_muxes [get_cells {u_occ_*.u_mode_mux.u_mux u_occ_*.u_scan_mux.u_mux u_rx_test_mux.u_mux u_ring_test_mux.u_mux}]
set_disable_timing -from A2 -to Y $clock_muxes
set_disable_timing -from B2 -to Y $clock_muxes

# resets
# each reset is asserted asynchronously into its reset synchronizers, and in test mode drives its
# domain directly while the tester holds it, so it is bounded rather than clocked
set_max_delay 700 -ignore_clock_latency -from [get_ports *_rst_n]
set_false_path -hold -from [get_ports *_rst_n]

# test mode
# test_mode is static in every mode and changes only while scan_clk is low, long before a clock
# uses it, so it is bounded like an asynchronous input
# it is also referred to scan_clk, so that the timer counts the synchronizer behind it as constrained
set_input_delay -clock scan_clk 0 [get_ports test_mode]
set_max_delay 700 -ignore_clock_latency -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]

# crossings between domains
# the domains are asynchronous, and every crossing is a gray pointer or counter, a level through a
# two-flop synchronizer or data held under a synchronized handshake, so each crossing gets a bound
# on its data path and no hold check
# the bound covers the functional and pulse legs of both domains and the shift leg of either, while
# a crossing between two shift legs, all on scan_clk, is an ordinary path
# crossings launched on the core legs take 600 ps, the core period less both skew targets, because a
# gray count there steps every 800 ps and the bound leaves the skews out; the rest take 700 ps
set functional_legs [dict create core {core_clk_func core_clk_pulse} link {link_clk_func link_clk_pulse} rx rx_clk_func ring ring_clk_func]
set shift_legs [dict create core core_clk_shift link link_clk_shift rx rx_clk_test ring ring_clk_test]
foreach {launch capture} {core link link core rx core core rx link rx rx link core ring ring core} {
    set from_functional [get_clocks [dict get $functional_legs $launch]]
    set from_shift [get_clocks [dict get $shift_legs $launch]]
    set to_functional [get_clocks [dict get $functional_legs $capture]]
    set to_any [get_clocks [concat [dict get $functional_legs $capture] [dict get $shift_legs $capture]]]
    set bound [expr {$launch eq "core" ? 600 : 700}]
    set_max_delay $bound -ignore_clock_latency -from $from_functional -to $to_any
    set_false_path -hold -from $from_functional -to $to_any
    set_max_delay 700 -ignore_clock_latency -from $from_shift -to $to_functional
    set_false_path -hold -from $from_shift -to $to_functional
}

# occ capture trigger, synchronized into each functional clock
set_max_delay 700 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks {core_clk link_clk}]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {core_clk link_clk}]

# held ports
# in the test modes the tester holds every port that the mode's legs do not clock, and the mode
# constraints bound each path from or to such a pin at 700 ps; here the legs that time those ports
# are exclusive with the test legs, and the phy ports' functional delays would count against the
# bound, so a virtual clock at the pins, with no delay, carries the modes' bound instead
# held_ports: the axi, interrupt, phy and ring ports, held in shift, and the phy receive and ring
# ports in capture, whose rx and ring domains run on the test legs
create_clock -name held_ports -period 10000
set held_port_inputs [get_ports -filter "direction == input" {s_axi_* phy_rx_data* ring_in_*}]
set held_port_outputs [get_ports -filter "direction == output" {s_axi_* mbox_irq phy_tx_data* ring_out_*}]
set_input_delay -clock held_ports 0 -add_delay $held_port_inputs
set_output_delay -clock held_ports 0 -add_delay $held_port_outputs
set test_legs [get_clocks {core_clk_shift link_clk_shift rx_clk_test ring_clk_test}]
set_max_delay 700 -ignore_clock_latency -from [get_clocks held_ports] -to $test_legs
set_max_delay 700 -ignore_clock_latency -from $test_legs -to [get_clocks held_ports]
set_false_path -hold -from [get_clocks held_ports] -to $test_legs
set_false_path -hold -from $test_legs -to [get_clocks held_ports]

# held_scan: the scan ports, held in func and capture
create_clock -name held_scan -period 10000
set_input_delay -clock held_scan 0 -add_delay [get_ports scan_in*]
set_output_delay -clock held_scan 0 -add_delay [get_ports scan_out*]
set scan_held_legs [get_clocks {*_func *_pulse rx_clk_test ring_clk_test}]
set_max_delay 700 -ignore_clock_latency -from [get_clocks held_scan] -to $scan_held_legs
set_max_delay 700 -ignore_clock_latency -from $scan_held_legs -to [get_clocks held_scan]
set_false_path -hold -from [get_clocks held_scan] -to $scan_held_legs
set_false_path -hold -from $scan_held_legs -to [get_clocks held_scan]

# the virtual clocks time nothing else, and the phy ports' functional delays time nothing in the
# test legs, where the virtual clock bounds them from the pin
set port_clocks [get_clocks {core_clk link_clk rx_clk ring_clk scan_clk}]
set_false_path -from [get_clocks held_ports] -to [concat $port_clocks [get_clocks {*_func *_pulse}]]
set_false_path -from [concat $port_clocks [get_clocks {*_func *_pulse}]] -to [get_clocks held_ports]
set_false_path -from [get_clocks held_scan] -to [concat $port_clocks [get_clocks {core_clk_shift link_clk_shift}]]
set_false_path -from [concat $port_clocks [get_clocks {core_clk_shift link_clk_shift}]] -to [get_clocks held_scan]
set_false_path -from [get_clocks rx_clk] -to [get_clocks rx_clk_test]
set_false_path -from [get_clocks link_clk_shift] -to [get_clocks link_clk]

# sram clock pins
# an uncertainty set on a pin replaces the clock's own there, for setup as well as for hold, so each
# pin gets both figures: setup as its clock's, and hold 15 ps above the registers' because the kit's
# sram views are typical only, with a 50 ps hold time at every corner; sign-off, which reads the mode
# constraints without these, must then still find 15 ps of hold slack at each input
set sram_core_clocks [get_pins {u_remap.*.u_ram/clk u_return_buffer.*.u_ram/wclk u_return_buffer.*.u_ram/rclk u_txfifo_*.u_ram/wclk u_rxfifo_*.u_ram/rclk}]
set sram_link_clocks [get_pins u_txfifo_*.u_ram/rclk]
set sram_rx_clocks [get_pins u_rxfifo_*.u_ram/wclk]
set_clock_uncertainty -setup 25 $sram_core_clocks
set_clock_uncertainty -setup 30 [concat $sram_link_clocks $sram_rx_clocks]
set_clock_uncertainty -hold 25 [concat $sram_core_clocks $sram_link_clocks $sram_rx_clocks]
