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

# Supply feed and macro power
# The chip feeds each rail at points on a 40 um grid on the block's M9
# straps, VDD at (30, 3.71) um and VSS at (10, 23.71) um plus multiples of
# 40 in both directions, so that both rails get four rows on the block.
# Liberty gives the counter SRAM about 3 mW at the workload, and the
# specification takes 5 mW for a 256x256 macro, so the difference is added.
# The queue regfiles already draw more than the 2 mW that the specification
# takes for them.
[power]
macro_mw.fakeram7_256x256 = 2.0
sources.VDD = [
  ["M9", 30, 3.71], ["M9", 70, 3.71], ["M9", 110, 3.71], ["M9", 150, 3.71], ["M9", 190, 3.71], ["M9", 230, 3.71], ["M9", 270, 3.71], ["M9", 310, 3.71], ["M9", 350, 3.71], ["M9", 390, 3.71], ["M9", 430, 3.71], ["M9", 470, 3.71], ["M9", 510, 3.71], ["M9", 550, 3.71], ["M9", 590, 3.71], ["M9", 630, 3.71], ["M9", 670, 3.71], ["M9", 710, 3.71], ["M9", 750, 3.71], ["M9", 790, 3.71], ["M9", 830, 3.71], ["M9", 870, 3.71],
  ["M9", 30, 43.71], ["M9", 70, 43.71], ["M9", 110, 43.71], ["M9", 150, 43.71], ["M9", 190, 43.71], ["M9", 230, 43.71], ["M9", 270, 43.71], ["M9", 310, 43.71], ["M9", 350, 43.71], ["M9", 390, 43.71], ["M9", 430, 43.71], ["M9", 470, 43.71], ["M9", 510, 43.71], ["M9", 550, 43.71], ["M9", 590, 43.71], ["M9", 630, 43.71], ["M9", 670, 43.71], ["M9", 710, 43.71], ["M9", 750, 43.71], ["M9", 790, 43.71], ["M9", 830, 43.71], ["M9", 870, 43.71],
  ["M9", 30, 83.71], ["M9", 70, 83.71], ["M9", 110, 83.71], ["M9", 150, 83.71], ["M9", 190, 83.71], ["M9", 230, 83.71], ["M9", 270, 83.71], ["M9", 310, 83.71], ["M9", 350, 83.71], ["M9", 390, 83.71], ["M9", 430, 83.71], ["M9", 470, 83.71], ["M9", 510, 83.71], ["M9", 550, 83.71], ["M9", 590, 83.71], ["M9", 630, 83.71], ["M9", 670, 83.71], ["M9", 710, 83.71], ["M9", 750, 83.71], ["M9", 790, 83.71], ["M9", 830, 83.71], ["M9", 870, 83.71],
  ["M9", 30, 123.71], ["M9", 70, 123.71], ["M9", 110, 123.71], ["M9", 150, 123.71], ["M9", 190, 123.71], ["M9", 230, 123.71], ["M9", 270, 123.71], ["M9", 310, 123.71], ["M9", 350, 123.71], ["M9", 390, 123.71], ["M9", 430, 123.71], ["M9", 470, 123.71], ["M9", 510, 123.71], ["M9", 550, 123.71], ["M9", 590, 123.71], ["M9", 630, 123.71], ["M9", 670, 123.71], ["M9", 710, 123.71], ["M9", 750, 123.71], ["M9", 790, 123.71], ["M9", 830, 123.71], ["M9", 870, 123.71],
]
sources.VSS = [
  ["M9", 10, 23.71], ["M9", 50, 23.71], ["M9", 90, 23.71], ["M9", 130, 23.71], ["M9", 170, 23.71], ["M9", 210, 23.71], ["M9", 250, 23.71], ["M9", 290, 23.71], ["M9", 330, 23.71], ["M9", 370, 23.71], ["M9", 410, 23.71], ["M9", 450, 23.71], ["M9", 490, 23.71], ["M9", 530, 23.71], ["M9", 570, 23.71], ["M9", 610, 23.71], ["M9", 650, 23.71], ["M9", 690, 23.71], ["M9", 730, 23.71], ["M9", 770, 23.71], ["M9", 810, 23.71], ["M9", 850, 23.71],
  ["M9", 10, 63.71], ["M9", 50, 63.71], ["M9", 90, 63.71], ["M9", 130, 63.71], ["M9", 170, 63.71], ["M9", 210, 63.71], ["M9", 250, 63.71], ["M9", 290, 63.71], ["M9", 330, 63.71], ["M9", 370, 63.71], ["M9", 410, 63.71], ["M9", 450, 63.71], ["M9", 490, 63.71], ["M9", 530, 63.71], ["M9", 570, 63.71], ["M9", 610, 63.71], ["M9", 650, 63.71], ["M9", 690, 63.71], ["M9", 730, 63.71], ["M9", 770, 63.71], ["M9", 810, 63.71], ["M9", 850, 63.71],
  ["M9", 10, 103.71], ["M9", 50, 103.71], ["M9", 90, 103.71], ["M9", 130, 103.71], ["M9", 170, 103.71], ["M9", 210, 103.71], ["M9", 250, 103.71], ["M9", 290, 103.71], ["M9", 330, 103.71], ["M9", 370, 103.71], ["M9", 410, 103.71], ["M9", 450, 103.71], ["M9", 490, 103.71], ["M9", 530, 103.71], ["M9", 570, 103.71], ["M9", 610, 103.71], ["M9", 650, 103.71], ["M9", 690, 103.71], ["M9", 730, 103.71], ["M9", 770, 103.71], ["M9", 810, 103.71], ["M9", 850, 103.71],
  ["M9", 10, 143.71], ["M9", 50, 143.71], ["M9", 90, 143.71], ["M9", 130, 143.71], ["M9", 170, 143.71], ["M9", 210, 143.71], ["M9", 250, 143.71], ["M9", 290, 143.71], ["M9", 330, 143.71], ["M9", 370, 143.71], ["M9", 410, 143.71], ["M9", 450, 143.71], ["M9", 490, 143.71], ["M9", 530, 143.71], ["M9", 570, 143.71], ["M9", 610, 143.71], ["M9", 650, 143.71], ["M9", 690, 143.71], ["M9", 730, 143.71], ["M9", 770, 143.71], ["M9", 810, 143.71], ["M9", 850, 143.71],
]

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

# Directed cases from the protocol models and the reviews
# Every run named here must pass, because the mutant check needs a clean
# baseline. A case that fails on the design as built is left out, listed in
# signoff/pending and run by make listed-misses.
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
  "+case=sweep_commit_lock",
  "+case=block_reset",
  "+case=pending_race",
  "+case=pending_flood",
  "+case=pending_reset",
  "+case=pending_reset_race",
  "+case=no_credit_stray",
  "+case=load_long",
  "+case=load_mixed",
  "+case=load_short_long",
  "+case=load_lengths",
  "+case=load_two_cell",
  "+case=load_two_cell_low",
  "+case=load_two_cell_high",
  "+case=load_pools",
  "+case=load_sixty +seed=1",
  "+case=load_sixty +seed=2",
  "+case=load_sixty +seed=3",
  "+case=fetch_ahead",
]
