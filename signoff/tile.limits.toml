# Correlator tile: limits of the specification

kind = "block"
kit  = "asap7"

# Planned size is 27,000 cells; synthesis settings alone move the count by half.
cells = 54000

[limits]
# 3% per rail at 1.25 times virus power is 2.4% at virus power, shared as
# 0.5% inside the tile (from its M6 pins) and 1.9% in the top.
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

[power]
workload = "test=virus"
# The virus alone: its 20,000 replay cycles, without the lead-in that fills
# the pair.
from_ns  = "virus_start_ns"
to_ns    = "virus_end_ns"

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ---------------------------------------------------------------- outline
# The L at 56% starting utilization with a notch of about a fifth fits the
# 88 x 144 um box set at RTL freeze.
[[goal]]
figure = "die_area_um2"
max    = 12672
