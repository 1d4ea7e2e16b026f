include = "signoff/sogamoso_dfe.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/sogamoso_dfe/base/1_2_yosys.v"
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

# Shift mode keeps the functional port delays, counted from the mean clock arrival, and gives
# the reset and scan ports 4 ns. The limits name budgets for functional mode only.
[[timing.port]]
name = "adc_a_data"
modes = ["shift"]
input_ns = [0.080, 0.400]

[[timing.port]]
name = "adc_a_valid"
modes = ["shift"]
input_ns = [0.080, 0.400]

[[timing.port]]
name = "adc_a_frame"
modes = ["shift"]
input_ns = [0.080, 0.400]

[[timing.port]]
name = "adc_b_data"
modes = ["shift"]
input_ns = [0.080, 0.400]

[[timing.port]]
name = "adc_b_valid"
modes = ["shift"]
input_ns = [0.080, 0.400]

[[timing.port]]
name = "adc_b_frame"
modes = ["shift"]
input_ns = [0.080, 0.400]

[[timing.port]]
name = "hist_*"
modes = ["shift"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "cfg_req"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "cfg_we"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "cfg_addr"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "cfg_wdata"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "cfg_ack"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "cfg_rdata"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*_rst_n"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [0.0, 4.0]
