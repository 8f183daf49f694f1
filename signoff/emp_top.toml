# ============================================================================
# emp_top.toml
# Sign-off configuration of the assembled pool
# ============================================================================

include  = "signoff/emp_top.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/emp_top/1_synth.v"
odb   = "build/emp_top/6_final.odb"
gds   = "build/emp_top/6_final.gds"

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

[[macro]]
name = "emp_slice"
lef  = "build/emp_slice/views/emp_slice.lef"
gds  = "build/emp_slice/6_final.gds"
lib  = { slow = "build/emp_slice/views/emp_slice_slow.lib", fast = "build/emp_slice/views/emp_slice_fast.lib", typical = "build/emp_slice/views/emp_slice_typical.lib" }

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/emp_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/emp_top.shift.sdc"]

# Port budgets in shift mode: the functional ones stay in force
[[timing.port]]
name      = "stage*"
modes     = ["shift"]
input_ns  = [0.000, 0.330]
output_ns = [0.000, 0.375]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "ctl_*"
modes     = ["shift"]
input_ns  = [0.000, 2.000]
output_ns = [0.000, 2.000]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Scan ports
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.030, 0.100]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.000, 0.100]
load_ff   = 5

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.030, 2.000]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.000, 2.000]
load_ff   = 5

# Clocks, resets and static test controls
[[timing.port]]
name   = "*clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "*rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "scan_en"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "test_mode"
driver = "BUFx2_ASAP7_75t_R"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_mgmt.core_req"]
reason = "four-phase request into the core, through the two flops of emp_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_mgmt.command_*", "u_mgmt.gen_entry*", "u_mgmt.bucket_*", "u_mgmt.override_*"]
reason = "staged command, held while the request is high and copied by a clock gate that the synchronized request enables"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_ctl.core_ack"]
reason = "four-phase acknowledge to the management side, through the two flops of emp_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_core_ctl.core_rdata"]
reason = "read data, held while the acknowledge is high and loaded when the synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "mgmt_rst_n"]
reason = "asynchronous resets, asserted at once and released through emp_reset_sync in their own domain"

# Scan is added by the flow after synthesis
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after placement"
