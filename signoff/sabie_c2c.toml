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

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_awaddr[2]", "s_axi_awaddr[3]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_araddr[2]", "s_axi_araddr[3]", "s_axi_awprot", "s_axi_arprot", "s_axi_wlast"]
reason = "the interface accepts and ignores prot, the byte offset within a 16-byte beat (strb selects the bytes of a write) and WLAST (W beats are counted from len)"

[[coverage.exclude]]
module = "c2c_revision_bit"
reason = "a tie pair whose output is the constant metal revision bit"

# the chip's feed points on the M9 straps, five on each strap from end to end, as the integration
# notes state; the positions follow the frozen outline and the grid's M9 pitch
[power]
sources.VDD = [["M9", 9.68, 1.5], ["M9", 9.68, 39.15], ["M9", 9.68, 76.8], ["M9", 9.68, 114.45], ["M9", 9.68, 152.1], ["M9", 21.968, 1.5], ["M9", 21.968, 39.15], ["M9", 21.968, 76.8], ["M9", 21.968, 114.45], ["M9", 21.968, 152.1], ["M9", 34.256, 1.5], ["M9", 34.256, 39.15], ["M9", 34.256, 76.8], ["M9", 34.256, 114.45], ["M9", 34.256, 152.1], ["M9", 46.544, 1.5], ["M9", 46.544, 39.15], ["M9", 46.544, 76.8], ["M9", 46.544, 114.45], ["M9", 46.544, 152.1], ["M9", 58.832, 1.5], ["M9", 58.832, 39.15], ["M9", 58.832, 76.8], ["M9", 58.832, 114.45], ["M9", 58.832, 152.1], ["M9", 71.12, 1.5], ["M9", 71.12, 39.15], ["M9", 71.12, 76.8], ["M9", 71.12, 114.45], ["M9", 71.12, 152.1], ["M9", 83.408, 1.5], ["M9", 83.408, 39.15], ["M9", 83.408, 76.8], ["M9", 83.408, 114.45], ["M9", 83.408, 152.1]]
sources.VSS = [["M9", 6.08, 1.5], ["M9", 6.08, 39.15], ["M9", 6.08, 76.8], ["M9", 6.08, 114.45], ["M9", 6.08, 152.1], ["M9", 18.368, 1.5], ["M9", 18.368, 39.15], ["M9", 18.368, 76.8], ["M9", 18.368, 114.45], ["M9", 18.368, 152.1], ["M9", 30.656, 1.5], ["M9", 30.656, 39.15], ["M9", 30.656, 76.8], ["M9", 30.656, 114.45], ["M9", 30.656, 152.1], ["M9", 42.944, 1.5], ["M9", 42.944, 39.15], ["M9", 42.944, 76.8], ["M9", 42.944, 114.45], ["M9", 42.944, 152.1], ["M9", 55.232, 1.5], ["M9", 55.232, 39.15], ["M9", 55.232, 76.8], ["M9", 55.232, 114.45], ["M9", 55.232, 152.1], ["M9", 67.52, 1.5], ["M9", 67.52, 39.15], ["M9", 67.52, 76.8], ["M9", 67.52, 114.45], ["M9", 67.52, 152.1], ["M9", 79.808, 1.5], ["M9", 79.808, 39.15], ["M9", 79.808, 76.8], ["M9", 79.808, 114.45], ["M9", 79.808, 152.1], ["M9", 92.096, 1.5], ["M9", 92.096, 39.15], ["M9", 92.096, 76.8], ["M9", 92.096, 114.45], ["M9", 92.096, 152.1]]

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
from = ["u_tx_fifo.read_gray*", "u_tx_fifo.published[7]_reg"]
reason = "the TX FIFO's read pointer as the writer sees it, a Gray count that steps by one per link cycle, each bit through a c2c_sync. Synthesis may drop read_gray[7] for published[7], which holds the same value, so that bit alone of the binary count is listed. The RX FIFO's free count is unused, so its read pointer does not cross"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_fifo.commit_request*", "u_tx_fifo.commit_acknowledge*", "u_rx_fifo.commit_request*", "u_rx_fifo.commit_acknowledge*"]
reason = "toggles of each FIFO's commit handshake, request to the reader and acknowledge back to the writer, through c2c_sync"

[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo.commit_word*", "u_rx_fifo.commit_word*"]
reason = "each FIFO's commit pointer, a word held from its request toggle until the acknowledge returns and taken by the reader under an enable that follows the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_ctrl.pop_gray*", "u_link_ctrl.pop_count[7]_reg", "u_link_ctrl.grant_gray*", "u_link_ctrl.grant_count[7]_reg", "u_link_ctrl.flit_gray*", "u_link_ctrl.flit_follow[7]_reg", "u_link_ctrl.doorbell_gray*", "u_link_ctrl.doorbell_follow[7]_reg", "u_link_ctrl.error_gray*", "u_link_ctrl.error_count[7]_reg", "u_link_ctrl.flushed_gray*", "u_link_ctrl.flushed_count[7]_reg", "u_link_ctrl.delivered_gray*", "u_link_ctrl.delivered_count[7]_reg"]
reason = "credit, grant, error, dropped write and delivered doorbell counts in Gray code that step by one per cycle of their own clock, crossing through c2c_sync. The top bit of a Gray count equals that of its binary count, so synthesis may drop the Gray register's top bit for the binary one, and that bit alone of each binary count is listed"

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

# status bit 4 and the revision, held by the bench
[[fault]]
patch = "tests/cases/bit4_flush_only.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/bit4_never.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/revision_two.patch"
fails = "bench"

# the commit pointer's old Gray jump: unchecked, the window simulation must see a wrong flit; with a
# word that changes while it crosses, the assertion alone must stop the bench
[[fault]]
name = "commit_jump_unchecked"
patch = "tests/cases/cdc_commit_jump_unchecked.patch"
command = "make cdc-fifo"
says = "flit check failed"

[[fault]]
patch = "tests/cases/cdc_commit_jump_checked.patch"
fails = "bench"

# the dropped write count crossing in binary, of which only the top bit is listed. The build links
# the synthesized netlist with no layout, whose shift mode lacks the scan flops and fails without the
# fault too, so the fault names the functional item. The check without the fault reads the final
# layout, so the fault runs in a release only
[[fault]]
patch = "tests/cases/cdc_flushed_binary.patch"
build = "make synth-db SYNTH_DB=build/sabie_c2c/6_final.odb"
fails = "crossings:unlisted/func"
release = true
