# The top level's sign-off limits, from the specification.
kind = "block"
kit = "ihp-sg13g2"

# About 12,000 cells of the top's own logic are planned; the four partitions
# are hardened blocks. The ceiling is twice the estimate.
cells = 24000

# Core clock, 133 MHz at the slow corner, and the asynchronous APB clock,
# in functional mode.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.225]

# Scan shift at 25 MHz on both clock ports.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

# Every port: a mid-size driver and the load of a neighbouring block's input.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Compressed input streams; the deserializers adjoin the block.
[[timing.port]]
name = "s*_axis_*"
modes = ["func", "shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Trigger-primitive output stream.
[[timing.port]]
name = "m_axis_*"
modes = ["func", "shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

# APB3 configuration port, timed against pclk.
[[timing.port]]
name = "apb_*"
modes = ["func", "shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Scan chain ports during shift.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Signals up to TopMetal1; power on TopMetal2.
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# 1.0% of the 1.6% that the hierarchy may drop at the virus power
# (2% at 1.25 times that power); the partition holds the other 0.6%.
[limits]
ir_drop_pct = 1.0

# Sustained throughput across the block, printed by the bench's throughput run.
[[goal]]
figure = "bench_samples_per_cycle"
min = 7.5

# Outline. Four partitions of at most 1,700 x 1,670 um, 2x2 around a 360 um
# spine, with a 30 um channel and 60 um margins west and east.
[[goal]]
figure = "die_area_um2"
max = 13135000
