# Acquisition engine top: limits of the specification

kind = "block"
kit  = "asap7"

# Planned size of the top's own logic is 14,000 cells.
cells = 28000

[limits]
# 3% per rail at 1.25 times virus power is 2.4% at virus power, shared as
# 1.9% from the bumps to the tile pins and 0.5% inside the tile.
ir_drop_pct = 1.9

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
workload = "test=virus"
# The virus alone: its 20,000 replay cycles, without the lead-in that fills
# the pair.
from_ns  = "virus_start_ns"
to_ns    = "virus_end_ns"

[power.macro_mw]
# The window SRAMs have no power model.
fakeram_256x64 = 3.0

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 0.8889
uncertainty_ns = [0.008, 0.027]

# The divided clock, inside and as forwarded on s_axi_aclk.
[[timing.clock]]
name           = ["axi_clk", "s_axi_aclk"]
modes          = ["func"]
period_ns      = 1.7778
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["adc_clk"]
modes          = ["func"]
period_ns      = 2.0032
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ---------------------------------------------------------------- ports
[[timing.port]]
name     = ["adc_sample*", "adc_valid"]
modes    = ["func"]
input_ns = [0.0, 1.0]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["s_axi_*"]
modes     = ["func"]
input_ns  = [0.0, 0.8]
output_ns = [0.0, 0.8]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["det_*"]
modes     = ["func"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# ---------------------------------------------------------------- goals
# Every one of the 508 code phases of a symbol is searched at one chip per cycle.
[[goal]]
figure = "bench_cycles_per_symbol"
max    = 508

[[goal]]
figure = "bench_detect_latency_cycles"
max    = 40

# ---------------------------------------------------------------- outline
# Eight 88 x 144 um tiles on the bump pitch with 12 um channels and spine.
[[goal]]
figure = "die_area_um2"
max    = 123600
