include = "signoff/rte_planner.limits.toml"
design = "designs/rte_planner.json"

[files]
synth = "build/flow/rte_planner/results/asap7/rte_planner/base/1_2_yosys.v"
odb = "build/flow/rte_planner/results/asap7/rte_planner/base/6_final.odb"
gds = "build/flow/rte_planner/results/asap7/rte_planner/base/6_final.gds"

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
reason = "scan chains are stitched after placement; the RTL ties scan_out low and leaves scan_in unread"
