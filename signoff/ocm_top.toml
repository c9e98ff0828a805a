include = "signoff/ocm_top.limits.toml"
design = "designs/ocm_top.json"

[files]
synth = "build/ocm_top/synth/netlist.v"
def = "build/ocm_top/layout/final.def"
gds = "build/ocm_top/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ocm_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ocm_top_shift.sdc"]

[[macro]]
name = "ocm_slice"
lef = "build/ocm_slice/layout/abstract/ocm_slice.lef"
gds = "build/ocm_slice/layout/final.gds"
lib = { slow = "build/ocm_slice/layout/abstract/ocm_slice_ss.lib", typical = "build/ocm_slice/layout/abstract/ocm_slice_tt.lib", fast = "build/ocm_slice/layout/abstract/ocm_slice_ff.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# scan and reset pins, which the specification gives no budget
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0
