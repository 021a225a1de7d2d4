# Sabie-C2C, the specification's limits for the level sabie_c2c
kind = "block"
kit = "asap7"
cells = 100000                      # a ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3.0                   # static drop per rail

[timing]
max_delay_ns = 0.8                  # longest bound on a crossing or an asynchronous input

# clocks, by mode; rx and ring capture on scan_clk
[[timing.clock]]
name = "core_clk"
modes = ["func", "capture"]
period_ns = 0.8889                  # 1.125 GHz
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "link_clk"
modes = ["func", "capture"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# AXI4 slave, west edge, mesh router adjacent
[[timing.port]]
name = "s_axi_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# PHY, east edge, abutted; its clocks are not balanced with the block's trees
[[timing.port]]
name = "phy_tx_*"
modes = ["func", "capture"]
output_ns = [0.0, 0.350]
load_ff = 5
against = "pin"

[[timing.port]]
name = "phy_rx_*"
modes = ["func"]
input_ns = [0.0, 0.350]
driver = "BUFx4_ASAP7_75t_R"
against = "pin"

# register ring, north edge
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.2]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.2]
load_ff = 10

[routing]
top_layer = "M7"                    # a third of its tracks is kept free for the chip's mesh wiring
top_supply_layer = "M9"

[power]
corner = "SS"                       # the targets' corner, 0.63 V and 100 C
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_128x64 = 1.5

# workload run of the bench
[[goal]]
figure = "bench_tx_write_cycles_per_64b"
max = 5.0

# outline frozen with the RTL: 95.968 x 153.548 um at 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 14736.0
