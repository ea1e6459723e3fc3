kind = "block"
kit = "asap7"
cells = 83400

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "axi_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# west edge, park lanes and flush
[[timing.port]]
name = ["park*", "flush_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

# east edge, reinsertion and credits
[[timing.port]]
name = "rein*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

# south edge, fills
[[timing.port]]
name = "fill*"
modes = ["func"]
input_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

# north edge, axi4-lite
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

# throughput and fill latency
[[goal]]
figure = "bench_reinsert_per_cycle"
min = 4.0

[[goal]]
figure = "bench_fill_to_reinsert_cycles"
max = 9

# outline at rtl freeze
[[goal]]
figure = "die_area_um2"
max = 120440
