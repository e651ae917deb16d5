include = "signoff/tile.limits.toml"
design  = "designs/tile.json"

# The hot-spot ECO's database (make tile-eco), on the frozen tile's netlist
[files]
synth = "build/tile/orfs/results/asap7/tile/base/1_2_yosys.v"
odb   = "build/tile/orfs/results/asap7/tile/eco/6_final.odb"
gds   = "build/tile/orfs/results/asap7/tile/eco/6_final.gds"

# ---------------------------------------------------------------- frozen
# The ECO adds grid straps and vias, and moves clock drivers along their
# own rows: those of the clusters at the hot spots and near the notch's
# inner corner, and lone drivers whose own pin is hot (make tile-eco prints
# each move). Every other cell, every port, pin and the outline stay as
# signed off.
[frozen]
start  = "build/tile/orfs/results/asap7/tile/base/6_final.odb"
keep   = ["ports", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "the hot-spot ECO moves these 31 clock buffers nearer to the strap pairs either side of them, so their current reaches a via stack over less rail; each keeps its master, row, orientation and sinks"
except = [
  "clkbuf_0_core_clk",
  "clkbuf_0_core_clk_regs",
  "clkbuf_0_group[0].correlators.shadow_clk",
  "clkbuf_0_group[3].correlators.array_clk",
  "clkbuf_0_group[4].correlators.shadow_clk",
  "clkbuf_0_group[5].correlators.array_clk",
  "clkbuf_0_group[6].correlators.shadow_clk",
  "clkbuf_0_group[6].lane.bank_clk",
  "clkbuf_1_0_0_group[0].lane.bank_clk",
  "clkbuf_1_1__f_group[6].lane.bank_clk",
  "clkbuf_3_4_0_group[2].correlators.array_clk",
  "clkbuf_3_5_0_group[2].correlators.array_clk",
  "clkbuf_3_5_0_group[2].correlators.shadow_clk",
  "clkbuf_3_6_0_code_stage.shift_clk",
  "clkbuf_4_0_0_group[4].correlators.array_clk",
  "clkbuf_4_10__f_group[2].correlators.array_clk",
  "clkbuf_4_10__f_group[2].correlators.shadow_clk",
  "clkbuf_4_11__f_group[2].correlators.array_clk",
  "clkbuf_4_12_0_group[3].correlators.array_clk",
  "clkbuf_4_12_0_group[3].correlators.shadow_clk",
  "clkbuf_4_6__f_group[6].correlators.array_clk",
  "clkbuf_4_8__f_group[2].correlators.array_clk",
  "clkbuf_4_9_0_group[3].correlators.array_clk",
  "clkbuf_4_9__f_group[2].correlators.array_clk",
  "clkbuf_4_9__f_group[2].correlators.shadow_clk",
  "clkbuf_leaf_0_group[6].lane.bank_clk",
  "clkbuf_leaf_13_group[0].lane.bank_clk",
  "clkbuf_leaf_14_group[0].lane.bank_clk",
  "clkbuf_leaf_1_group[6].lane.bank_clk",
  "clkbuf_leaf_6_group[6].lane.bank_clk",
  "clkbuf_leaf_9_group[0].lane.bank_clk",
]

# ---------------------------------------------------------------- goals
# The frozen tile's virus map (tile-signoff-9) peaks at 2.391 mV on VSS.
# The rails of one net meet only at the M5 straps, so a hot pin is relieved
# only by a stack on its own rail or by moving the clock driver whose
# current makes it hot nearer to a strap pair. Of the pins above 0.75 of
# the peak (1.793 mV), the worst that gets neither is VDD of
# clkbuf_0_group[4].correlators/array_clk at (20.52, 22.41) um, 2.208 mV.
# Routed M3 and M4 wires cover every free column of its rail between the
# straps at 17.77 and 23.17 um, and its row has no free site nearer to
# either pair. The netlist and workload are unchanged, so the worst drop
# must not exceed 2.208 mV: 0.316% of 0.70 V, rounded up. The earlier goal
# (0.310%) counted every window with a new strap as relieved, and the
# strap beside clkbuf_0_group[0].correlators/shadow_clk had its one stack
# six rails from the pin's own (tile-eco-13).
[[goal]]
figure = "ir_drop_pct"
max    = 0.316

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tile.sdc"]

# ---------------------------------------------------------------- ports
# The top drives the broadcast inputs from the column's spine registers and
# takes the results into the column's reduction stage, so the tile keeps 40%
# of the period on its inputs and 35% on its outputs.
[[timing.port]]
name     = ["bc_*", "hyp_active*", "rst_n", "scan_in*"]
modes    = ["func"]
input_ns = [0.0, 0.5333]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["res_*", "scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.5778]
load_ff   = 10.0

[[timing.port]]
name     = ["bc_*", "hyp_active*", "rst_n", "scan_in*"]
modes    = ["shift"]
input_ns = [0.0, 6.0]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["res_*", "scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 6.5]
load_ff   = 10.0

[[timing.port]]
name   = ["core_clk"]
driver = "BUFx4_ASAP7_75t_R"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched into eight chains after placement"

# ---------------------------------------------------------------- bench
# The tile is tested where it stands, inside the engine's testbench, whose
# window banks use their own overwriting model.
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# The tile's own bench drives its ports directly, with gaps in bc_valid, the
# gate override and hyp_active counts that the engine never applies.
[[extra_bench]]
top      = "tile_tb"
files    = ["tb/tile_tb.sv"]
plusargs = ["+test=tile"]
