# =============================================================================
# betanzos_dmc.toml : sign-off configuration of the flat block
# =============================================================================
include = "signoff/betanzos_dmc.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/asap7/betanzos_dmc/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/betanzos_dmc/eco2/6_final.odb"
gds   = "build/flow/results/asap7/betanzos_dmc/eco2/6_final.gds"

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

# Inputs that the interface leaves unused
[[allow]]
what   = "unread_input"
names  = ["csr_addr[0]", "csr_addr[1]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]",
          "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]", "dfi0_phyupd_type", "dfi1_phyupd_type"]
reason = "registers are word addressed and no writable field reaches bit 24; the controller takes every PHY update type alike"

# Clock-domain crossings of the register port
[[crossing]]
scheme = "synchroniser"
from   = ["u_csr.u_crossing.request_level", "u_csr.u_crossing.ack_level"]
reason = "request and acknowledge levels of the register port handshake, two stages each"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.u_crossing.access_write", "u_csr.u_crossing.access_index", "u_csr.u_crossing.access_wdata"]
reason = "held in reg_clk while request_level is high; clk reads them only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.u_crossing.read_hold"]
to     = ["u_csr.u_crossing.csr_rdata"]
reason = "held in clk while ack_level is high; reg_clk loads csr_rdata only once the synchronized acknowledge is seen"

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "the raw pins reach only the asynchronous clears of the reset synchronizers, which release at the second edge of their own clock; the flip-flops that a reset does not clear never take a net that falls with the pin (make reset-reach-check)"

[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["capture"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets high through capture"

# The error counter's saturation needs 65,535 corrected reads, about 894,000
# cycles, which the gate-level runs of every bench run could not afford. It
# runs as a bench of its own on the RTL, for coverage and mutants.
[[extra_bench]]
top = "betanzos_dmc_tb"
files = ["model/dmc_reference_model.sv", "tb/dmc_tb_pkg.sv", "tb/dmc_tb_lpddr5x.sv", "tb/dmc_tb_phy.sv",
         "tb/dmc_tb_requestor.sv", "tb/dmc_tb_responses.sv", "tb/betanzos_dmc_tb.sv"]
plusargs = ["+test=saturation"]

# Code that no setting of the registers reaches
[[coverage.exclude]]
module = "dmc_metadata_cache"
text   = ["if (compare_valid && compare_write && pending_match)"]
reason = "a write lookup of slot s comes at frame cycle 97 + 12s of the frame after its line's read, and the fill of that read is written by cycle 94 + 8s at RDLAT 40, the largest that TIMING accepts, so no write lookup meets its own pending fill (Memory Controller Specification, section 5.3); the Murphi pipeline model asserts the same"

[[coverage.exclude]]
module = "dmc_scheduler"
text   = ["end else if (refresh_count != 6'd63) begin"]
reason = "REFRESH.interval accepts 1 to 30, and maintenance is chosen at the first frame choice at which refresh_count has reached the interval, so the count never passes 30 and its hold at 63 is never used"

# Hand-off views that a top level reads as text, committed from make signoff

[[rebuilt]]
committed = "views/betanzos_dmc/betanzos_dmc.lef"
built     = "build/views/betanzos_dmc.lef"

[[rebuilt]]
committed = "views/betanzos_dmc/betanzos_dmc_slow.lib"
built     = "build/views/betanzos_dmc_slow.lib"

[[rebuilt]]
committed = "views/betanzos_dmc/betanzos_dmc_fast.lib"
built     = "build/views/betanzos_dmc_fast.lib"

[[rebuilt]]
committed = "views/betanzos_dmc/betanzos_dmc_slow_early.lib"
built     = "build/views/betanzos_dmc_slow_early.lib"

[[rebuilt]]
committed = "views/betanzos_dmc/betanzos_dmc_fast_early.lib"
built     = "build/views/betanzos_dmc_fast_early.lib"

[[rebuilt]]
committed = "views/betanzos_dmc/betanzos_dmc.sdc"
built     = "build/views/betanzos_dmc.sdc"
