# Lane tile, hardened once and placed eight times in the top
include = "signoff/iqc_tile.limits.toml"
design = "designs/iqc_tile.json"
patience = 3

# the stage whose database is judged; 3_place for a trial of the placed design
[vars]
stage = "6_final"

[files]
synth = "build/flow/iqc_tile/results/asap7/iqc_tile/base/1_2_yosys.v"
odb = "build/flow/iqc_tile/results/asap7/iqc_tile/base/$stage.odb"
gds = "build/flow/iqc_tile/results/asap7/iqc_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iqc_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iqc_tile_shift.sdc"]

# Port budgets of the tile, derived from the top's floorplan (specification,
# "Floorplan and outline budget"): the top's share of each cycle at the pin.

# sample feeder and reset register beside the tile
[[timing.port]]
name = ["smp_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.25]

# broadcast from the strip centre
[[timing.port]]
name = ["phs_lane*", "tap_coef*", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.35]

# pair reduction beside the tile pair
[[timing.port]]
name = ["grd_*"]
modes = ["func"]
output_ns = [0.0, 0.40]

# output collector at the east edge
[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.45]

# neighbour slot 1, one feedthrough and two channels from its register
[[timing.port]]
name = ["nbr_in[40]", "nbr_in[41]", "nbr_in[42]", "nbr_in[43]", "nbr_in[44]", "nbr_in[45]", "nbr_in[46]", "nbr_in[47]", "nbr_in[48]", "nbr_in[49]", "nbr_in[50]", "nbr_in[51]", "nbr_in[52]", "nbr_in[53]", "nbr_in[54]", "nbr_in[55]", "nbr_in[56]", "nbr_in[57]", "nbr_in[58]", "nbr_in[59]", "nbr_in[60]", "nbr_in[61]", "nbr_in[62]", "nbr_in[63]", "nbr_in[64]", "nbr_in[65]", "nbr_in[66]", "nbr_in[67]", "nbr_in[68]", "nbr_in[69]", "nbr_in[70]", "nbr_in[71]", "nbr_in[72]", "nbr_in[73]", "nbr_in[74]", "nbr_in[75]", "nbr_in[76]", "nbr_in[77]", "nbr_in[78]", "nbr_in[79]"]
modes = ["func"]
input_ns = [0.0, 0.43]

[[timing.port]]
name = ["nbr_out[40]", "nbr_out[41]", "nbr_out[42]", "nbr_out[43]", "nbr_out[44]", "nbr_out[45]", "nbr_out[46]", "nbr_out[47]", "nbr_out[48]", "nbr_out[49]", "nbr_out[50]", "nbr_out[51]", "nbr_out[52]", "nbr_out[53]", "nbr_out[54]", "nbr_out[55]", "nbr_out[56]", "nbr_out[57]", "nbr_out[58]", "nbr_out[59]", "nbr_out[60]", "nbr_out[61]", "nbr_out[62]", "nbr_out[63]", "nbr_out[64]", "nbr_out[65]", "nbr_out[66]", "nbr_out[67]", "nbr_out[68]", "nbr_out[69]", "nbr_out[70]", "nbr_out[71]", "nbr_out[72]", "nbr_out[73]", "nbr_out[74]", "nbr_out[75]", "nbr_out[76]", "nbr_out[77]", "nbr_out[78]", "nbr_out[79]"]
modes = ["func"]
output_ns = [0.0, 0.519]

# neighbour slot 0, straight from the upstream tile's register
[[timing.port]]
name = ["nbr_in*"]
modes = ["func"]
input_ns = [0.0, 0.24]

[[timing.port]]
name = ["nbr_out*"]
modes = ["func"]
output_ns = [0.0, 0.709]

# scan ports, quiet in this mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# scan is stitched by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "synthesis maps every flip-flop to a scan flip-flop with its scan input tied, and the flow stitches the chains after global placement; the RTL declares the ports with outputs tied low"

# SRAMs of the top, which the bench around the tile simulates
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro/fakeram7_64x256.sv"]
