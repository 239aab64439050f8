include = "signoff/codling_bhd.limits.toml"
# The ECO form of release 1.1 on release 1.0's final database, with the patched sources that make writes to
# build/eco_source at commit 59964a9. The reduced outline runs with -D outline=reduced -D build=build/reduced -D eco=build/reduced_eco.
design = "build/eco_source/design.json"
name = "codling_bhd_eco-$outline"

[vars]
outline = "base"
build = "build/flow"
eco = "build/flow_eco"

[files]
synth = "$eco/1_synth.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# The ECO adds cells and moves or removes none, so nothing is listed under except.
[frozen]
start = "$build/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

[[goal]]
figure = "cells_added"
max = 160

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# 36 nets change their pins, and the tie nets of the spare cells are new. The bound leaves room for some
# neighbours that the detailed router takes up again.
[[goal]]
figure = "nets_rerouted"
max = 120

[[mode]]
name = "func"
sdc = ["flow/codling_bhd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/codling_bhd_shift.sdc"]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.16]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.16]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "near_*"
modes = ["shift"]
input_ns = [0.0, 3.7]

[[timing.port]]
name = "far_*"
modes = ["shift"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = "hit_*"
modes = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "trig_*"
modes = ["shift"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops before the power grid and the chains are stitched after placement, so the RTL has the scan ports but not the chains"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, asserted at once and released through the two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode takes the reset from the pin past the synchronizer, and the tester holds it inactive while the shift clock runs"

[[allow]]
what = "unread_input"
names = ["near_data[15]", "near_data[47]", "far_data[15]", "far_data[47]"]
reason = "bit 15 of each 32-bit tracklet is zero by the word format (Codling-BHD interface, Tracklet words), so the block does not read it"
