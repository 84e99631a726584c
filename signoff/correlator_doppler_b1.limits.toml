# Delay-waveform correlator, revision B1 (revision B with a metal-only change): the specification's limits for sign-off, the same as revision B's.
kind = "block"
kit = "ihp-sg13g2"
cells = 69000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock at the slow corner; ring clock asynchronous to it
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.33
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 33.3
uncertainty_ns = [0.05, 0.25]

# Scan shift at 25 MHz on both clocks
[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Front end: sample streams and epoch
[[timing.port]]
name = ["direct_*", "reflected_*", "epoch"]
modes = ["func"]
input_ns = [0.0, 3.3]

# Payload fabric: waveform stream and its ready
[[timing.port]]
name = ["wave_*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

# Register ring, on ring_clk
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 13.3]
output_ns = [0.0, 13.3]

# Tester in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# The waveform stream's receiver is farther away
[[timing.port]]
name = ["wave_*"]
load_ff = 40.0

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

# Throughput, from the bench's sustained workload
[[goal]]
figure = "bench_frame_cycles"
max = 6144

[[goal]]
figure = "bench_inverse_cycles"
max = 12288

# The base revision's outline: die 2,256.66 x 1,504.44 um
[[goal]]
figure = "die_area_um2"
min = 3395009
max = 3395010
