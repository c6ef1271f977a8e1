kind = "block"
kit = "asap7"
cells = 36000                  # ceiling: twice the estimate of 18,000 own cells

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% rail budget; each slice has 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_256x256 = 8.0, fakeram_256x64 = 2.5 }

[timing]
max_delay_ns = 1.0             # clk and ring_clk crossings and asynchronous resets

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Hash engine, adjacent on the west edge
[[timing.port]]
name = ["fp_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Memory fabric, far side of the north edge
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["axi_*"]
load_ff = 10.0

# Register ring, south edge
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan and test ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drivers and loads in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_batch_cycles"  # 64-fingerprint all-hit batch, first acceptance to last verdict
max = 80

[[goal]]
figure = "bench_hit_latency"   # worst accept-to-verdict cycles in that batch
max = 16

# Outline at RTL freeze: at most the frozen 544.752 x 302.400 um, and no more
# than the narrower slices give back.
[[goal]]
figure = "die_area_um2"
min = 160000.0
max = 164734.0
