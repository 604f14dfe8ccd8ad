include = "signoff/cft.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/cft/synth.v"
odb = "build/cft/final.odb"
gds = "build/cft/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cft_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cft_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

[power]
workload = "test=workload"
