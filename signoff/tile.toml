include = "signoff/tile.limits.toml"
design  = "designs/tile.json"

[files]
synth = "build/tile/orfs/results/asap7/tile/base/1_2_yosys.v"
odb   = "build/tile/orfs/results/asap7/tile/base/6_final.odb"
gds   = "build/tile/orfs/results/asap7/tile/base/6_final.gds"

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
