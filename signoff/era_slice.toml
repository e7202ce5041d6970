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
  "rtl/era_reset_sync.sv",
  "rtl/era_sram_256x256.sv",
  "rtl/era_regfile_64x64.sv",
  "rtl/top_reset.sv",
  "rtl/top_desc_intake.sv",
  "rtl/top_desc_queue.sv",
  "rtl/top_egress_sched.sv",
  "rtl/top_merge.sv",
  "rtl/top_egress_out.sv",
  "rtl/top_counters.sv",
  "rtl/era_id_bit.sv",
  "rtl/top_config.sv",
  "rtl/top_sweep.sv",
  "rtl/era_top.sv",
  "tb/era_cases_pkg.sv",
  "tb/era_cases_tb.sv",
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
