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

# Scan is added by the flow after synthesis
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after placement"
