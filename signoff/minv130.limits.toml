kind = "block"
kit = "ihp-sg13g2"
cells = 66000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock of the 130 MHz speed grade
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.25]

# scan shift
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# estimator stream, west
[[timing.port]]
name = ["s_axis_*"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# equalizer read port, east
[[timing.port]]
name = ["eq_addr*"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = ["eq_rdata*"]
modes = ["func", "bist", "shift"]
output_ns = [0.0, 4.2]

# bist, status and test, north
[[timing.port]]
name = ["bist_*", "status_*", "scan_*", "test_mode"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

# drivers and loads
[[timing.port]]
name = ["clk"]
modes = ["func", "bist", "shift"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
modes = ["func", "bist", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# throughput: one tone every ceil(128 / multipliers) cycles, no gap between packets
[[goal]]
figure = "bench_multipliers"
min = 6
max = 10

[[goal]]
figure = "tone_slots"
value = "(bench_tone_cycles - 1) * bench_multipliers"
max = 127

[[goal]]
figure = "packet_gap_cycles"
value = "bench_packet_cycles - 114 * bench_tone_cycles"
max = 0

# outline fixed at revision 2's RTL freeze: 2,341.92 x 1,561.14 um, 53% of the core less the keep-out
[[goal]]
figure = "die_area_um2"
max = 3656100
