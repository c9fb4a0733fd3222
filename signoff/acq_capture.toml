include = ["signoff/acq_capture.limits.toml", "signoff/acq_capture.sources.toml"]
design = "designs/acq_capture.json"

[files]
synth = "build/acq_capture/synth.v"
odb = "build/acq_capture/final.odb"
gds = "build/acq_capture/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acq_capture.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_capture.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# PORT BUDGETS
# From the partition budget notes, in ns from the mean clock arrival.

[[timing.port]]
name = "fft_*"
input_ns = [0.0, 0.68]

[[timing.port]]
name = "bc_*"
output_ns = [0.0, 0.67]

[[timing.port]]
name = "cap_arm"
input_ns = [0.0, 0.57]

[[timing.port]]
name = "cap_claim"
input_ns = [0.0, 0.57]

[[timing.port]]
name = "cap_pass"
input_ns = [0.0, 0.57]

[[timing.port]]
name = "cap_release"
input_ns = [0.0, 0.57]

[[timing.port]]
name = "cap_rd_req"
input_ns = [0.0, 0.57]

[[timing.port]]
name = "cap_rd_bank"
input_ns = [0.0, 0.57]

[[timing.port]]
name = "cap_rd_bin*"
input_ns = [0.0, 0.57]

[[timing.port]]
name = "cap_*"
output_ns = [0.0, 0.57]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.67]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.67]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.67]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.4]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The bench runs the whole top, the lanes' SRAMs included.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
