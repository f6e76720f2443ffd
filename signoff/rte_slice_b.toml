include = "signoff/rte_slice.limits.toml"
design = "designs/rte_slice_b.json"

# Revision b is revision a's routed slice with spare cells wired in. It is proved against
# revision a's synthesized netlist with the same cells wired in, because a fresh synthesis of
# the patched rtl reshapes the parity trees of the merge pipeline, whose 121 registers equiv
# then leaves undecided. The flow proves the changed registers' cones of the layout equal to
# that fresh synthesis.
[vars]
eco = "build/eco"
start = "build/flow/rte_slice/results/asap7/rte_slice/base"

[files]
synth = "$eco/rte_slice/results/asap7/rte_slice/b/1_2_yosys_patched.v"
odb = "$eco/rte_slice/results/asap7/rte_slice/b/6_final.odb"
gds = "$eco/rte_slice/results/asap7/rte_slice/b/6_final.gds"

[frozen]
start = "$start/6_final.odb"
keep = ["placement", "base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1"]
except = [
  'spare_*',
  'eco_*',
  'u_merge/_0289_',
  'u_merge/_0407_',
  'u_merge/_0412_',
  'u_merge/_0413_',
  'u_merge/_0600_',
  'u_merge/_0635_',
  'u_merge/_0636_',
  'u_merge/_0646_',
  'u_merge/_0862_',
  'u_merge/_0893_',
  'u_merge/merge_data\[26\]',
  'u_merge/merge_data\[82\]',
  'u_merge/merge_data\[110\]',
]
reason = "the change is wired through spare cells placed since revision a and its own nets (eco_*); the nets named one by one are those of the nets that it joins or cuts whose M1 vias change: a via moves between nets at a place where the layer xor finds M1 unchanged, or a new via lands on one of the net's pins"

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
