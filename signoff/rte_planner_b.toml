include = "signoff/rte_planner.limits.toml"
design = "designs/rte_planner_b.json"

# revision b is revision a's routed planner with spare cells wired in, so it is proved
# against the synthesis of the patched rtl and compared with revision a's layout
[vars]
eco = "build/eco"
start = "build/flow/rte_planner/results/asap7/rte_planner/base"

[files]
synth = "$eco/rte_planner/results/asap7/rte_planner/b/1_2_yosys.v"
odb = "$eco/rte_planner/results/asap7/rte_planner/b/6_final.odb"
gds = "$eco/rte_planner/results/asap7/rte_planner/b/6_final.gds"

[frozen]
start = "$start/6_final.odb"
keep = ["placement", "base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1"]
except = [
  'spare_*',
  'eco_*',
  '_0385_',
  '_0386_',
  '_0387_',
  '_0388_',
  '_0389_',
  '_0390_',
  '_0391_',
  '_0392_',
  '_0410_',
  '_0411_',
  '_0412_',
  '_0413_',
  '_0414_',
  '_0415_',
  '_0416_',
  'beat_data\[45\]',
  'beat_data\[46\]',
  'beat_data\[47\]',
  'beat_data\[48\]',
  'beat_data\[50\]',
  'beat_data\[51\]',
  'pool_size\[0\]',
  'pool_size\[2\]',
  'pool_size\[3\]',
  'pool_size\[7\]',
  'pool_size\[8\]',
  'record_push',
]
reason = "the change is wired through spare cells placed since revision a and its own nets (eco_*); the nets named one by one are those that it joins or cuts, whose pins keep revision a's vias, so their vias move between nets at places where the layer xor finds M1 unchanged"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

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
