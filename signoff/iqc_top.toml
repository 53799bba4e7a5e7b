# Top level: eight lane tiles, three SRAMs and the top's own logic
include = "signoff/iqc_top.limits.toml"
design = "designs/iqc_top.json"
patience = 4

# the stage whose database is judged; 3_place for a trial of the placed design
[vars]
stage = "6_final"

[files]
synth = "build/flow/iqc_top/results/asap7/iqc_top/base/1_2_yosys.v"
odb = "build/flow/iqc_top/results/asap7/iqc_top/base/$stage.odb"
gds = "build/flow/iqc_top/results/asap7/iqc_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iqc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iqc_top_shift.sdc"]

# capture RAMs, the kit's model
[[macro]]
name = "fakeram_256x128"

# history RAM; the kit ships only an empty stub
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro/fakeram7_64x256.sv"]

# hardened lane tile
[[macro]]
name = "iqc_tile"
lef = "build/flow/iqc_tile/views/iqc_tile.lef"
gds = "build/flow/iqc_tile/results/asap7/iqc_tile/base/6_final.gds"
lib = { slow = "build/flow/iqc_tile/views/iqc_tile_slow.lib", typical = "build/flow/iqc_tile/views/iqc_tile_typical.lib", fast = "build/flow/iqc_tile/views/iqc_tile_fast.lib" }

# scan ports, quiet in this mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]

# scan is stitched by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "synthesis maps every flip-flop to a scan flip-flop and the flow stitches the chains; the RTL declares the ports with outputs tied low"

# compute reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous input, synchronized by iqc_reset_sync in the clk domain"

# APB reset
[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
modes = ["func"]
reason = "asynchronous input, synchronized by iqc_reset_sync in the apb_pclk domain"
