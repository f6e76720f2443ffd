include = "signoff/rte_slice.limits.toml"
design = "designs/rte_slice.json"

[files]
synth = "build/flow/rte_slice/results/asap7/rte_slice/base/1_2_yosys.v"
odb = "build/flow/rte_slice/results/asap7/rte_slice/base/6_final.odb"
gds = "build/flow/rte_slice/results/asap7/rte_slice/base/6_final.gds"

# partition budgets, derived in the constraints document
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.094]
output_ns = [0.0, 0.094]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# the minimum budgets of lk_leaf and cmd are 10 ps, derived in the constraints document
[[timing.port]]
name = "lk_leaf*"
input_ns = [0.010, 0.743]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "lk_*"
input_ns = [0.0, 0.743]
output_ns = [0.0, 0.743]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cmd_*"
input_ns = [0.010, 0.743]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ctl_*"
output_ns = [0.0, 0.743]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rst_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/rte_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rte_slice/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement and again after the clock tree; the RTL ties scan_out low and leaves scan_in unread"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_sync.stage1_n", "u_reset_sync.stage2_n"]
reason = "asynchronous core reset, released through its two-flop reset synchronizer"
