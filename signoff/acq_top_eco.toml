include = ["signoff/acq_top.limits.toml", "signoff/acq_top.sources.toml", "signoff/acq_top_eco.frozen.toml"]
design = "designs/acq_top_eco.json"
patience = 4

# Release 1.2 is release 1.1's top with the detection threshold added by
# a functional ECO on its final database. Equivalence is proved against
# the synthesis of the patched RTL.
[files]
synth = "build/acq_top_eco/synth.v"
odb = "build/acq_top_eco/final.odb"
gds = "build/acq_top_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acq_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_top.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# The partitions are hardened blocks, timed here by views written from
# their own databases, one corner per session.
[[macro]]
name = "acq_lane"
lef = "build/acq_lane/abstract/acq_lane.lef"
gds = "build/acq_lane/final.gds"
lib = { slow = "build/acq_lane/abstract/acq_lane_slow.lib", typical = "build/acq_lane/abstract/acq_lane_typical.lib", fast = "build/acq_lane/abstract/acq_lane_fast.lib" }

[[macro]]
name = "acq_capture"
lef = "build/acq_capture/abstract/acq_capture.lef"
gds = "build/acq_capture/final.gds"
lib = { slow = "build/acq_capture/abstract/acq_capture_slow.lib", typical = "build/acq_capture/abstract/acq_capture_typical.lib", fast = "build/acq_capture/abstract/acq_capture_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous resets at the block's pins, each through acq_reset_sync"

# AXI4-LITE
# The responses are OKAY (0) or SLVERR (2), so bit 0 is always low, and the
# registers are 32 bits wide, so the byte address bits 1:0 are not read
# (interface notes, AXI4-Lite port).
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "AXI responses are OKAY or SLVERR only, so bit 0 is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are word-aligned, so byte address bits 1:0 are ignored"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# PORT BUDGETS
# The result handshake and axi_phase are budgeted like the result port. The
# scan chains get a quarter of the clk period in either mode, and the test
# controls the 50 ps that the partitions' own budgets leave them.
[[timing.port]]
name = "res_ready"
input_ns = [0.0, 0.450]

[[timing.port]]
name = "axi_phase"
output_ns = [0.0, 0.450]

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.050]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.050]

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# In shift mode the functional ports keep their func budgets, against clk.
[[timing.port]]
name = "fft_*"
modes = ["shift"]
input_ns = [0.0, 0.650]

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The partitions' views carry no power, so each copy draws what its own run
# measured on the workload, SRAMs included.
[power]
macro_mw.acq_lane = 21.68
macro_mw.acq_capture = 32.17

# ECO FOOTPRINT
# The patch adds 573 cells (64 registers, 509 gates) and the scan
# isolation buffers; the rest is repair on the new logic. Removed cells are
# the dead gates of the changed cones (233), and moved start cells are the
# clock cells that the balance resizes.
[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "cells_removed"
max = 250

[[goal]]
figure = "cells_moved"
max = 100

[[goal]]
figure = "nets_rerouted"
max = 3000
