# Assembled block: limits from the specification
kind = "block"
kit = "asap7"
cells = 28000                       # ceiling: twice the top level's own estimate of 14,000 cells

[limits]
ir_drop_pct = 2.0                   # the top's share of the 3% static drop

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941176                # 1.0625 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "lane*"
modes = ["func"]
input_ns = [0.0, 0.380]             # the link layer is adjacent
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "egress*"
modes = ["func"]
input_ns = [0.0, 0.470]             # the traffic manager registers behind its buffer
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "bench_egress_cells_per_cycle"
min = 0.75

[[goal]]
figure = "bench_ingress_words_per_cycle"
min = 1.0

[[goal]]
figure = "die_area_um2"
max = 128677                        # outline at RTL freeze: 872.856 x 147.42 um, four slices, 11 um channels, middle and north channel
