# Mineral-TPF six-lane derivative sign-off limits, from the block specification
kind = "block"
kit = "asap7"

# planned size: a ceiling of twice the 37,000 placed cells estimated for six lanes
cells = 74000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# estimated SRAM load of each 64x64 macro, for power and IR drop
[power]
macro_mw.fakeregfile_64x64 = 0.8

# core clock of the 1.6 GHz grade at SS with OCV; hold also at FF
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.020]

# register ring, asynchronous to the core
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# scan shift on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# lanes and event marker
[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.0, 0.245]

# cluster stream
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.345]

# register ring
[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 2.25]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 2.25]

# drive and load at every port, in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# sustained workload: one event per 648-cycle slot, each within the slot latency
[[goal]]
figure = "bench_slot_cycles"
min = 1
max = 648

[[goal]]
figure = "bench_latency_cycles"
min = 1
max = 648
