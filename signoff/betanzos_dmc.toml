# =============================================================================
# betanzos_dmc.toml : sign-off configuration of the flat block
# =============================================================================
include = "signoff/betanzos_dmc.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/asap7/betanzos_dmc/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/betanzos_dmc/base/6_final.odb"
gds   = "build/flow/results/asap7/betanzos_dmc/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# SRAMs with own behavioural models
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram7_64x21"
model = ["rtl/models/fakeram7_64x21.v"]

# Scan added after synthesis
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

# Ports that the specification's budgets leave open
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name      = "*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]

# Drive and load of every port
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4
