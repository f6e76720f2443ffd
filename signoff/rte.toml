include = "signoff/rte.limits.toml"
design = "designs/rte.json"

[files]
synth = "build/flow/rte/results/asap7/rte/base/1_2_yosys.v"
odb = "build/flow/rte/results/asap7/rte/base/6_final.odb"
gds = "build/flow/rte/results/asap7/rte/base/6_final.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low and leaves scan_in unread"
