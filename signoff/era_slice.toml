# Reassembly slice, hardened partition
include = "signoff/era_slice.limits.toml"
design = "designs/era_slice.json"

[files]
synth = "build/slice/synth/era_slice.v"
def = "build/slice/final/era_slice.def"
gds = "build/slice/final/era_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/era_slice.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/era_slice.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after the first global placement"

# Macros of the rest of the block, which the bench simulates around the slice
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]
