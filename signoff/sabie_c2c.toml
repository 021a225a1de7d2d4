include = "signoff/sabie_c2c.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/sabie_c2c/1_synth.v"
odb = "build/sabie_c2c/6_final.odb"
gds = "build/sabie_c2c/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sabie_c2c_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sabie_c2c_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sabie_c2c_capture.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en and test_mode low"

# scan_clk runs the occ capture triggers in functional mode, and the functional clocks run the
# occs' own flops in shift, so each clock is timed in those modes too
[[timing.clock]]
name = "scan_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 0.8889
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "link_clk"
modes = ["shift"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# interrupt, west edge, like the axi ports
[[timing.port]]
name = "mbox_irq"
modes = ["func", "capture"]
output_ns = [0.0, 0.355]
load_ff = 10

# scan chains in shift, north edge, with 30% of the scan_clk period for the tester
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

# drivers and loads in the modes where no budget applies
[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "mbox_irq"
modes = ["shift"]
load_ff = 10

[[timing.port]]
name = "phy_tx_*"
modes = ["shift"]
load_ff = 5

[[timing.port]]
name = "phy_rx_*"
modes = ["capture", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_in_*"
modes = ["capture", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_out_*"
modes = ["capture", "shift"]
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["func", "capture"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func", "capture"]
load_ff = 10

# drivers of the clocks, resets and test controls
[[timing.port]]
name = "*_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_R"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_tx_fifo.commit_gray*", "u_tx_fifo.read_gray*", "u_tx_fifo.published*", "u_rx_fifo.commit_gray*"]
reason = "two-clock FIFO pointers in Gray code, each bit through a c2c_sync; the top bit of a Gray pointer equals its binary count, which synthesis may keep in its place"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_ctrl.pop_gray*", "u_link_ctrl.pop_count*", "u_link_ctrl.grant_gray*", "u_link_ctrl.grant_count*", "u_link_ctrl.flit_gray*", "u_link_ctrl.flit_follow*", "u_link_ctrl.doorbell_gray*", "u_link_ctrl.doorbell_follow*", "u_link_ctrl.error_gray*", "u_link_ctrl.error_count*", "u_link_ctrl.flushed_gray*", "u_link_ctrl.flushed_count*"]
reason = "credit, grant, error and drop counters that step by one, crossing in Gray code through c2c_sync; the top bit may be kept in the binary count"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_ctrl.flush_level_reg", "u_link_ctrl.up_level_reg", "u_link_ctrl.enable_level_reg", "u_link_ctrl.down_level_reg", "u_link_ctrl.rx_down_reg", "u_link_ctrl.rx_stopped_reg", "core_flushed_reg", "locked_reg", "far_locked_reg"]
reason = "link state levels and flush and lock reports, each held until the other side answers, through c2c_sync"

[[crossing]]
scheme = "synchroniser"
from = ["csr_request_toggle_reg", "csr_response_toggle_reg", "u_reset_core_core.u_second_stage"]
reason = "CSR handshake toggles, and the core domain's reset level read by the ring node, through c2c_sync"

[[crossing]]
scheme = "qualified"
from = ["csr_request_write_reg", "csr_request_address*", "csr_request_data*", "csr_response_error_reg", "csr_response_data*"]
reason = "CSR request and response words, held from the toggle until the answer and captured through a clock gate or enable that follows the synchronized toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_occ_*.trigger_reg"]
reason = "OCC capture trigger on scan_clk, synchronized into each functional clock through u_trigger_sync"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "held for a whole test session and changed only with scan_clk low; each OCC's mode switch also passes it through u_mode_sync"

[[crossing]]
scheme = "static"
modes = ["capture"]
from = ["phy_rx_data*", "ring_in_*"]
reason = "in capture the rx and ring domains run on scan_clk, and the tester holds their inputs steady across the capture edge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "link_rst_n", "rx_rst_n", "ring_rst_n"]
reason = "domain resets, asserted asynchronously into c2c_reset_sync on each receiving clock and released after two edges"

[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["core_rst_n", "link_rst_n", "rx_rst_n", "ring_rst_n"]
reason = "in test mode each reset synchronizer passes its port straight to the domain so that ATPG controls it, and the tester holds it through capture"
