include = "signoff/ocm_slice.limits.toml"
design = "designs/ocm_slice.json"

[files]
synth = "build/ocm_slice/synth/netlist.v"
def = "build/ocm_slice/layout/final.def"
gds = "build/ocm_slice/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ocm_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ocm_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# slice port budgets: every port is registered on both sides, and the top's
# wire across the spine takes the larger share of the period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0
