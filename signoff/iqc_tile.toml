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

# scan is stitched by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops and chains are put in after synthesis; the RTL declares the ports with outputs tied low"

# SRAMs of the top, which the bench around the tile simulates
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro/fakeram7_64x256.sv"]
