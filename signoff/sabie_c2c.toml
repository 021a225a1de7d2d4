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

# test and interrupt ports, from the plan's port budgets
[[timing.port]]
name = "mbox_irq"
modes = ["func", "capture"]
output_ns = [0.0, 0.355]
load_ff = 10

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

[[timing.port]]
name = "scan_en"
modes = ["shift", "capture"]
input_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
