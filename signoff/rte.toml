include = "signoff/rte.limits.toml"
design = "designs/rte.json"

[files]
synth = "build/flow/rte/results/asap7/rte/base/1_2_yosys.v"
odb = "build/flow/rte/results/asap7/rte/base/6_final.odb"
gds = "build/flow/rte/results/asap7/rte/base/6_final.gds"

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
lef = "build/flow/rte_slice/results/asap7/rte_slice/base/rte_slice.lef"
gds = "build/flow/rte_slice/results/asap7/rte_slice/base/6_final.gds"
lib = { slow = "build/flow/rte_slice/results/asap7/rte_slice/base/rte_slice_slow.lib", typical = "build/flow/rte_slice/results/asap7/rte_slice/base/rte_slice_typ.lib", fast = "build/flow/rte_slice/results/asap7/rte_slice/base/rte_slice_fast.lib" }

[[macro]]
name = "rte_planner"
lef = "build/flow/rte_planner/results/asap7/rte_planner/base/rte_planner.lef"
gds = "build/flow/rte_planner/results/asap7/rte_planner/base/6_final.gds"
lib = { slow = "build/flow/rte_planner/results/asap7/rte_planner/base/rte_planner_slow.lib", typical = "build/flow/rte_planner/results/asap7/rte_planner/base/rte_planner_typ.lib", fast = "build/flow/rte_planner/results/asap7/rte_planner/base/rte_planner_fast.lib" }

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

# the update reset clears the mid-packet flag: a packet cut by an update reset, then a core reset,
# and the next packet must be answered (the locked bench has no core reset right after an update reset)
[[extra_bench]]
top = "rte_ingress_reset_tb"
files = ["tests/bench/rte_ingress_reset_tb.sv"]
plusargs = ["+test=ingress_reset"]

# the locked bench's bank_gap run, which the top's twelve runs leave to the slices' configurations:
# it holds the slices' issue rules to their rates in the whole block
[[extra_bench]]
top = "rte_tb"
files = ["tb/rte_tb_sram_pkg.sv", "tb/rte_model_pkg.sv", "tb/rte_stimulus_pkg.sv", "tb/rte_tb.sv"]
plusargs = ["+test=bank_gap"]
