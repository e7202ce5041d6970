# Reassembly slice, revision with the descriptor levels register
include = "signoff/era_slice.limits.toml"
name = "era_slice"
design = "designs/era_slice_eco.json"

[files]
synth = "build/eco/slice/synth/era_slice.v"
def = "build/eco/slice/final/era_slice.def"
gds = "build/eco/slice/final/era_slice.gds"

# Frozen layout of the base
# The revision rewires spare cells of the routed base on the lower metal
# layers. No cell is added, moved, resized or removed, and the wires and vias
# from M5 up stay as they are.
[frozen]
start = "build/slice/final/era_slice.def"
keep = ["base_layers", "placement", "clock_tree", "outline", "pins", "pin_order"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a change to the metal layers alone, on spare cells of the base"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# Nets that the patch connects or disconnects (flow/eco/slice_patch.tcl)
[[goal]]
figure = "nets_rerouted"
max = 70

[[mode]]
name = "func"
sdc = ["constraints/era_slice.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/era_slice.sdc"]
vars = { MODE = "shift" }

# Port budgets, version 2
# Each group's budget comes from flat extracted timing of all four placements
# in the routed block, in constraints/era_slice_budget_v2.tcl, which gives the
# reasons. The scan group has two cycles in func mode.
[[timing.port]]
name = "lane*"
modes = ["func"]
input_ns = [0.0, 0.630]
output_ns = [0.0, 0.630]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = "desc*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = "rd*"
modes = ["func"]
input_ns = [0.0, 0.630]
output_ns = [0.0, 0.630]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = "cell*"
modes = ["func"]
input_ns = [0.0, 0.630]
output_ns = [0.0, 0.630]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = "cfg*"
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = "sweep*"
modes = ["func"]
input_ns = [0.0, 0.620]
output_ns = [0.0, 0.620]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = "scan*"
modes = ["func"]
input_ns = [0.0, 1.170]
output_ns = [0.0, 1.170]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = "lane*"
modes = ["shift"]
input_ns = [0.0, 3.390]
output_ns = [0.0, 3.390]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = "scan*"
modes = ["shift"]
input_ns = [0.0, 3.700]
output_ns = [0.0, 3.700]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

# Upper configuration write bits
# The configuration bus carries the block's 32-bit registers. The slice's own
# registers are 12 bits wide at most, so it never reads bits 12 to 31.
[[allow]]
what = "unread_input"
names = ["cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the slice's configuration registers are at most 12 bits wide on the block's 32-bit configuration bus"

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

# Directed cases from the protocol models, run on the whole block
# Every run named here must pass, because the mutant check needs a clean
# baseline. The block's configuration also runs block_reset.
[[extra_bench]]
top = "era_cases_tb"
defines = ["SLICE_PORTS"]
files = [
  "build/eco/src/rtl/era_reset_sync.sv",
  "build/eco/src/rtl/era_sram_256x256.sv",
  "build/eco/src/rtl/era_regfile_64x64.sv",
  "build/eco/src/rtl/top_reset.sv",
  "build/eco/src/rtl/top_desc_intake.sv",
  "build/eco/src/rtl/top_desc_queue.sv",
  "build/eco/src/rtl/top_egress_sched.sv",
  "build/eco/src/rtl/top_merge.sv",
  "build/eco/src/rtl/top_egress_out.sv",
  "build/eco/src/rtl/top_counters.sv",
  "build/eco/src/rtl/era_id_bit.sv",
  "build/eco/src/rtl/top_config.sv",
  "build/eco/src/rtl/top_sweep.sv",
  "build/eco/src/rtl/era_top.sv",
  "build/eco/src/tb/era_cases_pkg.sv",
  "build/eco/src/tb/era_cases_tb.sv",
]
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
  "+case=write_cycle",
  "+case=levels_traffic",
  "+case=levels_reset",
]
