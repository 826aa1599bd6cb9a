# The partition's sign-off limits, from the specification.
kind = "block"
kit = "ihp-sg13g2"

# The first synthesis at six filter taps, the smallest count accepted, mapped
# the partition to about 38,000 cells. The statement's 17,000 assumed a
# full-adder cell, which the library lacks, so the planned size is corrected
# to 38,000. Synthesis settings alone move the count by half, so the ceiling
# is twice the planned size.
cells = 76000

# Core clock, 133 MHz at the slow corner, in functional mode.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

# Scan shift at 25 MHz on the same clock port.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

# Signals on Metal1 to Metal5; the partition's grid on Metal5 and TopMetal1.
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# The specification allows 2% static drop per rail at 1.25 times the
# power-virus power. Static drop scales with current, so at the virus power
# itself the whole hierarchy may drop 1.6%: 0.6% inside the partition and
# 1.0% in the top's grid.
[limits]
ir_drop_pct = 0.6

# Outline. At the specification's 53% utilization, counted over macros and
# cells of the final layout, the partition needs 1,700 x 1,670 um at most.
[[goal]]
figure = "die_area_um2"
max = 2840000
