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
lib = { slow = "build/ocm_slice/layout/abstract/ocm_slice_ss.lib", fast = "build/ocm_slice/layout/abstract/ocm_slice_ff.lib" }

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
