include = "signoff/rte_planner.limits.toml"
design = "designs/rte_planner.json"

[files]
synth = "build/flow/rte_planner/results/asap7/rte_planner/base/1_2_yosys.v"
odb = "build/flow/rte_planner/results/asap7/rte_planner/base/6_final.odb"
gds = "build/flow/rte_planner/results/asap7/rte_planner/base/6_final.gds"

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

[[timing.port]]
name = "upd_*"
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rsp_*"
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cmd_*"
output_ns = [0.0, 0.743]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ctl_*"
input_ns = [0.0, 0.743]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "flip_*"
input_ns = [0.0, 0.743]
output_ns = [0.0, 0.743]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "active_copy"
input_ns = [0.0, 0.743]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "generation"
input_ns = [0.0, 0.743]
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
sdc = ["constraints/rte_planner/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rte_planner/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement and again after the clock tree; the RTL ties scan_out low and leaves scan_in unread"

# clock-domain crossings between clk_core and clk_upd
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.write_gray", "u_fetch.read_gray", "u_response.write_gray", "u_egress.read_gray"]
reason = "Gray-coded pointers of the update and response FIFOs, each bit through a two-flop rte_sync"

[[crossing]]
scheme = "synchroniser"
from = ["ready"]
reason = "core-side ready level, cleared by the core reset, taken into clk_upd by u_sync_core_ready"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_sync_core.stage1_n", "u_reset_sync_core.stage2_n"]
reason = "asynchronous core reset, released through its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_upd_n"]
to = ["u_reset_sync_upd.stage1_n", "u_reset_sync_upd.stage2_n"]
reason = "asynchronous update reset, released through its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync_core.stage2_n", "u_reset_sync_upd.stage2_n"]
reason = "each domain sees the other's synchronized reset only through a two-flop rte_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.g_entry[*].stored"]
to = ["u_fetch.beat_data", "u_fetch.beat_last"]
reason = "update FIFO words, read only while the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_response.g_entry[*].stored", "u_response.g_entry[*].stored_reserved"]
to = ["u_egress.data_high", "u_egress.second_beat", "u_egress.reserved"]
reason = "response FIFO words, read only while the synchronized write pointer shows them written"

[[allow]]
what = "constant_output"
names = ["rsp_tdata[9]", "rsp_tdata[10]", "rsp_tdata[11]", "rsp_tdata[12]", "rsp_tdata[13]", "rsp_tdata[14]", "rsp_tdata[15]", "rsp_tdata[16]", "rsp_tdata[17]", "rsp_tdata[18]", "rsp_tdata[19]", "rsp_tdata[20]", "rsp_tdata[21]"]
reason = "bits 21 to 9 are zero in both beats of a response packet (interface, response packet)"

# the update reset clears the mid-packet flag: a packet cut by an update reset, then a core reset,
# and the next packet must be answered (the locked bench has no core reset right after an update reset)
# it drives rte, so it names the rest of the top's RTL and the slices' macro model, as the bench does
[[extra_bench]]
top = "rte_ingress_reset_tb"
files = [
  "rtl/rte_slice_queue.sv",
  "rtl/rte_slice_issue.sv",
  "rtl/rte_slice_merge.sv",
  "rtl/rte_slice_lookup.sv",
  "rtl/rte_slice_ports.sv",
  "rtl/rte_slice_sweep.sv",
  "rtl/rte_slice.sv",
  "rtl/rte_lookup.sv",
  "rtl/rte_flip.sv",
  "rtl/rte.sv",
  "tb/fakeram_256x128.sv",
  "tests/bench/rte_ingress_reset_tb.sv",
]
plusargs = ["+test=ingress_reset"]
