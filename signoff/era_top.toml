# Assembled block
include = "signoff/era_top.limits.toml"
design = "designs/era_top.json"

[files]
synth = "build/top/synth/era_top.v"
def = "build/top/final/era_top.def"
gds = "build/top/final/era_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/era_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/era_top.sdc"]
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

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "era_slice"
lef = "build/slice/abstract/era_slice.lef"
gds = "build/slice/final/era_slice.gds"
lib = { slow = "build/slice/abstract/era_slice_slow.lib", typical = "build/slice/abstract/era_slice_typical.lib", fast = "build/slice/abstract/era_slice_fast.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the block reset is asynchronous at the pin and enters a two-stage synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after the first global placement"

# Directed cases from the protocol models
# The case block_reset fails on the design as built and is listed in
# signoff/pending; make listed-misses runs it. Every run named here must
# pass, because the mutant check needs a clean baseline.
[[extra_bench]]
top = "era_cases_tb"
files = ["tb/era_cases_pkg.sv", "tb/era_cases_tb.sv"]
plusargs = [
  "+case=head_reuse",
  "+case=held_last_word",
  "+case=sweep_write_buffer",
  "+case=sweep_race_trim",
  "+case=stale_map",
  "+case=trim_burst",
  "+case=idle_timeout",
  "+case=slice_phase",
  "+case=short_packets",
]
