include = "signoff/rte_slice.limits.toml"
design = "designs/rte_slice.json"

[files]
synth = "build/flow/rte_slice/results/asap7/rte_slice/base/1_2_yosys.v"
odb = "build/flow/rte_slice/results/asap7/rte_slice/base/6_final.odb"
gds = "build/flow/rte_slice/results/asap7/rte_slice/base/6_final.gds"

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
reason = "scan chains are stitched after placement; the RTL ties scan_out low and leaves scan_in unread"
