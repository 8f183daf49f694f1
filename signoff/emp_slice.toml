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

# The slice is tested inside the top's bench, whose register files need their
# model too
[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/emp_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/emp_slice.shift.sdc"]

# Port budgets: one set for all four slice positions, in force in both
# modes, one entry for each port field. Each lies between the flat figure of
# run emp_top r17 and what slice r16 meets (make slice-capacity), except the
# output minima, which lie at what the slice meets: flat timing at SS puts
# the top's capture of slice outputs below them (doc/plan.rst, section 8).
[[timing.port]]
name      = "lane*_req_valid"
input_ns  = [0.005, 0.500]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "lane*_req_bank*"
input_ns  = [0.005, 0.515]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "lane*_req_key*"
input_ns  = [0.005, 0.525]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "lane*_req_row*"
input_ns  = [0.005, 0.550]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "lane*_req_tag*"
input_ns  = [0.005, 0.565]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "wr_valid"
input_ns  = [0.020, 0.515]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "wr_bank*"
input_ns  = [0.020, 0.605]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "wr_row*"
input_ns  = [0.020, 0.635]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "wr_data*"
input_ns  = [0.020, 0.620]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "rst_n"
input_ns  = [0.005, 0.500]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "lane*_credit"
output_ns = [-0.035, 0.570]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "lane*_rsp_valid"
output_ns = [-0.060, 0.570]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "lane*_rsp_action*"
output_ns = [-0.055, 0.570]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "lane*_rsp_ecc_corrected"
output_ns = [-0.050, 0.570]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "lane*_rsp_ecc_error"
output_ns = [-0.050, 0.570]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "lane*_rsp_hit"
output_ns = [-0.055, 0.570]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "lane*_rsp_location*"
output_ns = [-0.040, 0.570]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "lane*_rsp_tag*"
output_ns = [-0.055, 0.570]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "clk"
driver    = "BUFx2_ASAP7_75t_R"

# Scan ports: a short budget in func, where only the chain's last flop
# reaches scan_out, and a fifth of the shift period in shift
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.020, 0.100]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.000, 0.100]
load_ff   = 5

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.020, 2.950]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.000, 2.000]
load_ff   = 5

# Scan is added by the flow after synthesis
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after placement"
