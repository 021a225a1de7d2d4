# Sabie-C2C, the specification's limits for the 1.25 GHz core speed grade of sabie_c2c
# (configuration sabie_c2c_1p25g): the block's limits with core_clk at 0.800 ns, the crossing
# bound below that period, and the macro power scaled to the faster core clock
kind = "block"
kit = "asap7"
cells = 100000                      # a ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3.0                   # static drop per rail

[timing]
max_delay_ns = 0.7                  # longest bound on a crossing or an asynchronous input, below the 0.800 ns core period

# clocks, by mode; rx and ring capture on scan_clk
[[timing.clock]]
name = "core_clk"
modes = ["func", "capture", "shift"]
period_ns = 0.800                   # 1.25 GHz, the grade; in shift it runs the OCC's own flops
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "link_clk"
modes = ["func", "capture", "shift"]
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
modes = ["shift", "capture", "func"]
period_ns = 10.0                    # in func it runs the OCC capture triggers
uncertainty_ns = [0.010, 0.030]

# AXI4 slave, west edge, mesh router adjacent
[[timing.port]]
name = "s_axi_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# doorbell interrupt, west edge, timed like the AXI ports
[[timing.port]]
name = "mbox_irq"
modes = ["func", "capture"]
output_ns = [0.0, 0.355]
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

# scan chains in shift, 30% of the scan_clk period for the tester
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]
load_ff = 10

[routing]
top_layer = "M7"                    # a third of its tracks is kept free for the chip's mesh wiring
top_supply_layer = "M9"

[power]
corner = "SS"                       # the targets' corner, 0.63 V and 100 C
macro_mw.fakeram_256x64 = 2.23      # 2.0 mW at 1.125 GHz, scaled by 1.25 / 1.125 (remap tables on core_clk)
macro_mw.fakeregfile_128x64 = 1.67  # 1.5 mW scaled likewise; the return buffer on core_clk shares this master

# workload run of the bench, at the grade's clocks: a 64-byte write leaves in five link cycles, and
# read data fills the link (five flits per 64-byte response, 1% for the workload's start and end)
[[goal]]
figure = "bench_tx_write_cycles_per_64b"
max = 5.0

[[goal]]
figure = "bench_rx_read_cycles_per_64b"
max = 5.05

# the frozen outline of sabie_c2c: 95.968 x 153.548 um
[[goal]]
figure = "die_area_um2"
max = 14736.0
