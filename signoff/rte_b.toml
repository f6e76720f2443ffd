include = "signoff/rte.limits.toml"
design = "designs/rte_b.json"

# The top of revision b is revision a's routed top, streamed with the partitions of revision b.
# Its database is a copy of revision a's, so [frozen] starts from revision a's DEF.
[vars]
eco = "build/eco"
start = "build/flow/rte/results/asap7/rte/base"

[files]
synth = "$start/1_2_yosys.v"
odb = "$eco/rte/results/asap7/rte/b/6_final.odb"
gds = "$eco/rte/results/asap7/rte/b/6_final.gds"

[frozen]
start = "$start/6_final.def"
keep = ["ports", "logic", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]

# scan, clocks and resets, and the shift mode's budgets, which the locked entries leave to the project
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

[[timing.port]]
name = "lk_*"
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "flip_*"
modes = ["shift"]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "upd_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rsp_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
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
sdc = ["constraints/rte/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rte/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "rte_slice"
lef = "$eco/rte_slice/results/asap7/rte_slice/b/rte_slice.lef"
gds = "$eco/rte_slice/results/asap7/rte_slice/b/6_final.gds"
lib = { slow = "$eco/rte_slice/results/asap7/rte_slice/b/rte_slice_slow.lib", typical = "$eco/rte_slice/results/asap7/rte_slice/b/rte_slice_typ.lib", fast = "$eco/rte_slice/results/asap7/rte_slice/b/rte_slice_fast.lib" }

[[macro]]
name = "rte_planner"
lef = "$eco/rte_planner/results/asap7/rte_planner/b/rte_planner.lef"
gds = "$eco/rte_planner/results/asap7/rte_planner/b/6_final.gds"
lib = { slow = "$eco/rte_planner/results/asap7/rte_planner/b/rte_planner_slow.lib", typical = "$eco/rte_planner/results/asap7/rte_planner/b/rte_planner_typ.lib", fast = "$eco/rte_planner/results/asap7/rte_planner/b/rte_planner_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low and leaves scan_in unread"


# resets at the top: the top's own synchronizer, and the raw pins that each partition synchronizes
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_sync_core.stage1_n", "u_reset_sync_core.stage2_n"]
reason = "asynchronous core reset, released through the top's two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_upd_n"]
to = ["u_planner.rst_core_n", "u_planner.rst_upd_n", "u_slice*.rst_core_n"]
reason = "raw resets to the partitions' pins; each partition releases them through its own reset synchronizers, which its own sign-off passes under scheme reset"
