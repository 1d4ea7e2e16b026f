include = "signoff/sogamoso_dfe.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/sogamoso_dfe/base/1_synth.v"
odb = "build/flow/results/asap7/sogamoso_dfe/base/6_final.odb"
gds = "build/flow/results/asap7/sogamoso_dfe/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains are stitched after global placement"
