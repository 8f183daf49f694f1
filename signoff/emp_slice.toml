# ============================================================================
# emp_slice.toml
# Sign-off configuration of the hardened slice
# ============================================================================

include = "signoff/emp_slice.limits.toml"
design  = "designs/emp_slice.json"

[files]
synth = "build/emp_slice/1_synth.v"
odb   = "build/emp_slice/6_final.odb"
gds   = "build/emp_slice/6_final.gds"

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/emp_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/emp_slice.shift.sdc"]

# Port budgets: one set for all four slice positions
[[timing.port]]
name      = "lane*_req_*"
modes     = ["func"]
input_ns  = [0.020, 0.500]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "wr_*"
modes     = ["func"]
input_ns  = [0.020, 0.500]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "lane*_credit"
modes     = ["func"]
output_ns = [0.000, 0.450]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "lane*_rsp_*"
modes     = ["func"]
output_ns = [0.000, 0.450]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Scan is added by the flow after synthesis
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after placement"
