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

# The top's copy of the slice abstract, whose obstructions stop below the
# pins (flow/emp_top/floorplan.tcl)
[[macro]]
name = "emp_slice"
lef  = "build/emp_top/emp_slice.lef"
gds  = "build/emp_slice/6_final.gds"
lib  = { slow = "build/emp_slice/views/emp_slice_slow.lib", fast = "build/emp_slice/views/emp_slice_fast.lib", typical = "build/emp_slice/views/emp_slice_typical.lib" }

# Bumps of each rail on a 50 um square pitch, the two rails 25 um apart in
# both directions, each pad 16 um wide. A pad feeds the M9 strap under it at
# three points 6 um apart (VDD straps at x = 37.5 + 50i, VSS at 12.5 + 50i).
[power]
sources.VDD = [
  ["M9", 37.5, 11.5], ["M9", 37.5, 17.5], ["M9", 37.5, 23.5], ["M9", 87.5, 11.5], ["M9", 87.5, 17.5], ["M9", 87.5, 23.5], ["M9", 137.5, 11.5], ["M9", 137.5, 17.5], ["M9", 137.5, 23.5], ["M9", 187.5, 11.5], ["M9", 187.5, 17.5], ["M9", 187.5, 23.5], ["M9", 237.5, 11.5], ["M9", 237.5, 17.5], ["M9", 237.5, 23.5], ["M9", 287.5, 11.5], ["M9", 287.5, 17.5], ["M9", 287.5, 23.5], ["M9", 337.5, 11.5], ["M9", 337.5, 17.5], ["M9", 337.5, 23.5], ["M9", 387.5, 11.5], ["M9", 387.5, 17.5], ["M9", 387.5, 23.5], ["M9", 437.5, 11.5], ["M9", 437.5, 17.5], ["M9", 437.5, 23.5], ["M9", 487.5, 11.5], ["M9", 487.5, 17.5], ["M9", 487.5, 23.5], ["M9", 537.5, 11.5], ["M9", 537.5, 17.5], ["M9", 537.5, 23.5], ["M9", 587.5, 11.5], ["M9", 587.5, 17.5], ["M9", 587.5, 23.5], ["M9", 637.5, 11.5], ["M9", 637.5, 17.5], ["M9", 637.5, 23.5], ["M9", 687.5, 11.5], ["M9", 687.5, 17.5], ["M9", 687.5, 23.5], ["M9", 737.5, 11.5], ["M9", 737.5, 17.5], ["M9", 737.5, 23.5], ["M9", 787.5, 11.5], ["M9", 787.5, 17.5], ["M9", 787.5, 23.5],
  ["M9", 37.5, 61.5], ["M9", 37.5, 67.5], ["M9", 37.5, 73.5], ["M9", 87.5, 61.5], ["M9", 87.5, 67.5], ["M9", 87.5, 73.5], ["M9", 137.5, 61.5], ["M9", 137.5, 67.5], ["M9", 137.5, 73.5], ["M9", 187.5, 61.5], ["M9", 187.5, 67.5], ["M9", 187.5, 73.5], ["M9", 237.5, 61.5], ["M9", 237.5, 67.5], ["M9", 237.5, 73.5], ["M9", 287.5, 61.5], ["M9", 287.5, 67.5], ["M9", 287.5, 73.5], ["M9", 337.5, 61.5], ["M9", 337.5, 67.5], ["M9", 337.5, 73.5], ["M9", 387.5, 61.5], ["M9", 387.5, 67.5], ["M9", 387.5, 73.5], ["M9", 437.5, 61.5], ["M9", 437.5, 67.5], ["M9", 437.5, 73.5], ["M9", 487.5, 61.5], ["M9", 487.5, 67.5], ["M9", 487.5, 73.5], ["M9", 537.5, 61.5], ["M9", 537.5, 67.5], ["M9", 537.5, 73.5], ["M9", 587.5, 61.5], ["M9", 587.5, 67.5], ["M9", 587.5, 73.5], ["M9", 637.5, 61.5], ["M9", 637.5, 67.5], ["M9", 637.5, 73.5], ["M9", 687.5, 61.5], ["M9", 687.5, 67.5], ["M9", 687.5, 73.5], ["M9", 737.5, 61.5], ["M9", 737.5, 67.5], ["M9", 737.5, 73.5], ["M9", 787.5, 61.5], ["M9", 787.5, 67.5], ["M9", 787.5, 73.5],
  ["M9", 37.5, 111.5], ["M9", 37.5, 117.5], ["M9", 37.5, 123.5], ["M9", 87.5, 111.5], ["M9", 87.5, 117.5], ["M9", 87.5, 123.5], ["M9", 137.5, 111.5], ["M9", 137.5, 117.5], ["M9", 137.5, 123.5], ["M9", 187.5, 111.5], ["M9", 187.5, 117.5], ["M9", 187.5, 123.5], ["M9", 237.5, 111.5], ["M9", 237.5, 117.5], ["M9", 237.5, 123.5], ["M9", 287.5, 111.5], ["M9", 287.5, 117.5], ["M9", 287.5, 123.5], ["M9", 337.5, 111.5], ["M9", 337.5, 117.5], ["M9", 337.5, 123.5], ["M9", 387.5, 111.5], ["M9", 387.5, 117.5], ["M9", 387.5, 123.5], ["M9", 437.5, 111.5], ["M9", 437.5, 117.5], ["M9", 437.5, 123.5], ["M9", 487.5, 111.5], ["M9", 487.5, 117.5], ["M9", 487.5, 123.5], ["M9", 537.5, 111.5], ["M9", 537.5, 117.5], ["M9", 537.5, 123.5], ["M9", 587.5, 111.5], ["M9", 587.5, 117.5], ["M9", 587.5, 123.5], ["M9", 637.5, 111.5], ["M9", 637.5, 117.5], ["M9", 637.5, 123.5], ["M9", 687.5, 111.5], ["M9", 687.5, 117.5], ["M9", 687.5, 123.5], ["M9", 737.5, 111.5], ["M9", 737.5, 117.5], ["M9", 737.5, 123.5], ["M9", 787.5, 111.5], ["M9", 787.5, 117.5], ["M9", 787.5, 123.5],
  ["M9", 37.5, 161.5], ["M9", 37.5, 167.5], ["M9", 37.5, 173.5], ["M9", 87.5, 161.5], ["M9", 87.5, 167.5], ["M9", 87.5, 173.5], ["M9", 137.5, 161.5], ["M9", 137.5, 167.5], ["M9", 137.5, 173.5], ["M9", 187.5, 161.5], ["M9", 187.5, 167.5], ["M9", 187.5, 173.5], ["M9", 237.5, 161.5], ["M9", 237.5, 167.5], ["M9", 237.5, 173.5], ["M9", 287.5, 161.5], ["M9", 287.5, 167.5], ["M9", 287.5, 173.5], ["M9", 337.5, 161.5], ["M9", 337.5, 167.5], ["M9", 337.5, 173.5], ["M9", 387.5, 161.5], ["M9", 387.5, 167.5], ["M9", 387.5, 173.5], ["M9", 437.5, 161.5], ["M9", 437.5, 167.5], ["M9", 437.5, 173.5], ["M9", 487.5, 161.5], ["M9", 487.5, 167.5], ["M9", 487.5, 173.5], ["M9", 537.5, 161.5], ["M9", 537.5, 167.5], ["M9", 537.5, 173.5], ["M9", 587.5, 161.5], ["M9", 587.5, 167.5], ["M9", 587.5, 173.5], ["M9", 637.5, 161.5], ["M9", 637.5, 167.5], ["M9", 637.5, 173.5], ["M9", 687.5, 161.5], ["M9", 687.5, 167.5], ["M9", 687.5, 173.5], ["M9", 737.5, 161.5], ["M9", 737.5, 167.5], ["M9", 737.5, 173.5], ["M9", 787.5, 161.5], ["M9", 787.5, 167.5], ["M9", 787.5, 173.5],
  ["M9", 37.5, 211.5], ["M9", 37.5, 217.5], ["M9", 37.5, 223.5], ["M9", 87.5, 211.5], ["M9", 87.5, 217.5], ["M9", 87.5, 223.5], ["M9", 137.5, 211.5], ["M9", 137.5, 217.5], ["M9", 137.5, 223.5], ["M9", 187.5, 211.5], ["M9", 187.5, 217.5], ["M9", 187.5, 223.5], ["M9", 237.5, 211.5], ["M9", 237.5, 217.5], ["M9", 237.5, 223.5], ["M9", 287.5, 211.5], ["M9", 287.5, 217.5], ["M9", 287.5, 223.5], ["M9", 337.5, 211.5], ["M9", 337.5, 217.5], ["M9", 337.5, 223.5], ["M9", 387.5, 211.5], ["M9", 387.5, 217.5], ["M9", 387.5, 223.5], ["M9", 437.5, 211.5], ["M9", 437.5, 217.5], ["M9", 437.5, 223.5], ["M9", 487.5, 211.5], ["M9", 487.5, 217.5], ["M9", 487.5, 223.5], ["M9", 537.5, 211.5], ["M9", 537.5, 217.5], ["M9", 537.5, 223.5], ["M9", 587.5, 211.5], ["M9", 587.5, 217.5], ["M9", 587.5, 223.5], ["M9", 637.5, 211.5], ["M9", 637.5, 217.5], ["M9", 637.5, 223.5], ["M9", 687.5, 211.5], ["M9", 687.5, 217.5], ["M9", 687.5, 223.5], ["M9", 737.5, 211.5], ["M9", 737.5, 217.5], ["M9", 737.5, 223.5], ["M9", 787.5, 211.5], ["M9", 787.5, 217.5], ["M9", 787.5, 223.5],
]
sources.VSS = [
  ["M9", 12.5, 36.5], ["M9", 12.5, 42.5], ["M9", 12.5, 48.5], ["M9", 62.5, 36.5], ["M9", 62.5, 42.5], ["M9", 62.5, 48.5], ["M9", 112.5, 36.5], ["M9", 112.5, 42.5], ["M9", 112.5, 48.5], ["M9", 162.5, 36.5], ["M9", 162.5, 42.5], ["M9", 162.5, 48.5], ["M9", 212.5, 36.5], ["M9", 212.5, 42.5], ["M9", 212.5, 48.5], ["M9", 262.5, 36.5], ["M9", 262.5, 42.5], ["M9", 262.5, 48.5], ["M9", 312.5, 36.5], ["M9", 312.5, 42.5], ["M9", 312.5, 48.5], ["M9", 362.5, 36.5], ["M9", 362.5, 42.5], ["M9", 362.5, 48.5], ["M9", 412.5, 36.5], ["M9", 412.5, 42.5], ["M9", 412.5, 48.5], ["M9", 462.5, 36.5], ["M9", 462.5, 42.5], ["M9", 462.5, 48.5], ["M9", 512.5, 36.5], ["M9", 512.5, 42.5], ["M9", 512.5, 48.5], ["M9", 562.5, 36.5], ["M9", 562.5, 42.5], ["M9", 562.5, 48.5], ["M9", 612.5, 36.5], ["M9", 612.5, 42.5], ["M9", 612.5, 48.5], ["M9", 662.5, 36.5], ["M9", 662.5, 42.5], ["M9", 662.5, 48.5], ["M9", 712.5, 36.5], ["M9", 712.5, 42.5], ["M9", 712.5, 48.5], ["M9", 762.5, 36.5], ["M9", 762.5, 42.5], ["M9", 762.5, 48.5], ["M9", 812.5, 36.5], ["M9", 812.5, 42.5], ["M9", 812.5, 48.5],
  ["M9", 12.5, 86.5], ["M9", 12.5, 92.5], ["M9", 12.5, 98.5], ["M9", 62.5, 86.5], ["M9", 62.5, 92.5], ["M9", 62.5, 98.5], ["M9", 112.5, 86.5], ["M9", 112.5, 92.5], ["M9", 112.5, 98.5], ["M9", 162.5, 86.5], ["M9", 162.5, 92.5], ["M9", 162.5, 98.5], ["M9", 212.5, 86.5], ["M9", 212.5, 92.5], ["M9", 212.5, 98.5], ["M9", 262.5, 86.5], ["M9", 262.5, 92.5], ["M9", 262.5, 98.5], ["M9", 312.5, 86.5], ["M9", 312.5, 92.5], ["M9", 312.5, 98.5], ["M9", 362.5, 86.5], ["M9", 362.5, 92.5], ["M9", 362.5, 98.5], ["M9", 412.5, 86.5], ["M9", 412.5, 92.5], ["M9", 412.5, 98.5], ["M9", 462.5, 86.5], ["M9", 462.5, 92.5], ["M9", 462.5, 98.5], ["M9", 512.5, 86.5], ["M9", 512.5, 92.5], ["M9", 512.5, 98.5], ["M9", 562.5, 86.5], ["M9", 562.5, 92.5], ["M9", 562.5, 98.5], ["M9", 612.5, 86.5], ["M9", 612.5, 92.5], ["M9", 612.5, 98.5], ["M9", 662.5, 86.5], ["M9", 662.5, 92.5], ["M9", 662.5, 98.5], ["M9", 712.5, 86.5], ["M9", 712.5, 92.5], ["M9", 712.5, 98.5], ["M9", 762.5, 86.5], ["M9", 762.5, 92.5], ["M9", 762.5, 98.5], ["M9", 812.5, 86.5], ["M9", 812.5, 92.5], ["M9", 812.5, 98.5],
  ["M9", 12.5, 136.5], ["M9", 12.5, 142.5], ["M9", 12.5, 148.5], ["M9", 62.5, 136.5], ["M9", 62.5, 142.5], ["M9", 62.5, 148.5], ["M9", 112.5, 136.5], ["M9", 112.5, 142.5], ["M9", 112.5, 148.5], ["M9", 162.5, 136.5], ["M9", 162.5, 142.5], ["M9", 162.5, 148.5], ["M9", 212.5, 136.5], ["M9", 212.5, 142.5], ["M9", 212.5, 148.5], ["M9", 262.5, 136.5], ["M9", 262.5, 142.5], ["M9", 262.5, 148.5], ["M9", 312.5, 136.5], ["M9", 312.5, 142.5], ["M9", 312.5, 148.5], ["M9", 362.5, 136.5], ["M9", 362.5, 142.5], ["M9", 362.5, 148.5], ["M9", 412.5, 136.5], ["M9", 412.5, 142.5], ["M9", 412.5, 148.5], ["M9", 462.5, 136.5], ["M9", 462.5, 142.5], ["M9", 462.5, 148.5], ["M9", 512.5, 136.5], ["M9", 512.5, 142.5], ["M9", 512.5, 148.5], ["M9", 562.5, 136.5], ["M9", 562.5, 142.5], ["M9", 562.5, 148.5], ["M9", 612.5, 136.5], ["M9", 612.5, 142.5], ["M9", 612.5, 148.5], ["M9", 662.5, 136.5], ["M9", 662.5, 142.5], ["M9", 662.5, 148.5], ["M9", 712.5, 136.5], ["M9", 712.5, 142.5], ["M9", 712.5, 148.5], ["M9", 762.5, 136.5], ["M9", 762.5, 142.5], ["M9", 762.5, 148.5], ["M9", 812.5, 136.5], ["M9", 812.5, 142.5], ["M9", 812.5, 148.5],
  ["M9", 12.5, 186.5], ["M9", 12.5, 192.5], ["M9", 12.5, 198.5], ["M9", 62.5, 186.5], ["M9", 62.5, 192.5], ["M9", 62.5, 198.5], ["M9", 112.5, 186.5], ["M9", 112.5, 192.5], ["M9", 112.5, 198.5], ["M9", 162.5, 186.5], ["M9", 162.5, 192.5], ["M9", 162.5, 198.5], ["M9", 212.5, 186.5], ["M9", 212.5, 192.5], ["M9", 212.5, 198.5], ["M9", 262.5, 186.5], ["M9", 262.5, 192.5], ["M9", 262.5, 198.5], ["M9", 312.5, 186.5], ["M9", 312.5, 192.5], ["M9", 312.5, 198.5], ["M9", 362.5, 186.5], ["M9", 362.5, 192.5], ["M9", 362.5, 198.5], ["M9", 412.5, 186.5], ["M9", 412.5, 192.5], ["M9", 412.5, 198.5], ["M9", 462.5, 186.5], ["M9", 462.5, 192.5], ["M9", 462.5, 198.5], ["M9", 512.5, 186.5], ["M9", 512.5, 192.5], ["M9", 512.5, 198.5], ["M9", 562.5, 186.5], ["M9", 562.5, 192.5], ["M9", 562.5, 198.5], ["M9", 612.5, 186.5], ["M9", 612.5, 192.5], ["M9", 612.5, 198.5], ["M9", 662.5, 186.5], ["M9", 662.5, 192.5], ["M9", 662.5, 198.5], ["M9", 712.5, 186.5], ["M9", 712.5, 192.5], ["M9", 712.5, 198.5], ["M9", 762.5, 186.5], ["M9", 762.5, 192.5], ["M9", 762.5, 198.5], ["M9", 812.5, 186.5], ["M9", 812.5, 192.5], ["M9", 812.5, 198.5],
]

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

# Scan inputs to the slices' chains
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_slice*.scan_in"]
modes  = ["func"]
reason = "scan data, shifted only with scan_en high in the shift mode; scan_en is held low in the functional mode, so no scan input reaches a register's state there"
