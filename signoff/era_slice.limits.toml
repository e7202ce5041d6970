# Reassembly slice, hardened partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 44000                       # ceiling: twice the estimate of 22,000 cells

[limits]
ir_drop_pct = 1.0                   # the slice's share of the 3% static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

[[goal]]
figure = "bench_ingress_words_per_cycle"
min = 1.0

[[goal]]
figure = "die_area_um2"
max = 21811                         # outline at RTL freeze: 194.184 x 112.32 um, 52% utilization at placement
