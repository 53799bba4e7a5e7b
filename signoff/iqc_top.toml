# Top level: eight lane tiles, three SRAMs and the top's own logic
include = ["signoff/iqc_top.limits.toml", "signoff/iqc_top.bumps.toml"]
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
stage = "layout"
reason = "synthesis maps every flip-flop to a scan flip-flop with its scan input tied, and the flow stitches the chains after global placement; the RTL declares the ports with outputs tied low"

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

# handshake requests, acknowledges and status levels, each into a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.req", "u_apb_regs.mem_req", "u_settings.u_handshake.ack", "u_mem_handshake.ack", "u_settings.loaded", "u_capture.busy", "u_capture.done", "u_history.frozen"]
reason = "four-phase handshakes and slow status levels between apb_pclk and clk (specification, Clock domains)"

# settings copied while the request holds the APB registers stable
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.mode", "u_apb_regs.mu", "u_apb_regs.kp", "u_apb_regs.ki", "u_apb_regs.hist_interval", "u_apb_regs.freq_init", "u_apb_regs.tap_init", "u_apb_regs.command", "u_apb_regs.req_tag"]
reason = "the copies and the request's tag load at the edge that accepts the synchronized request, through a clock gate it opens for the copies; writes to these registers wait while a transfer is busy, and the tag changes only when a request is raised"

# window address held while the memory request is set
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.mem_word", "u_apb_regs.mem_slice", "u_apb_regs.mem_pointer", "u_apb_regs.mem_history", "u_apb_regs.mem_tag"]
reason = "the clk side takes the held address and the request's tag only at the edge that accepts the synchronized memory request"

# read data held while the memory acknowledge is set
[[crossing]]
scheme = "qualified"
from = ["mem_data"]
to = ["u_apb_regs.apb_prdata"]
reason = "the APB side takes the clk-side data register at the edge that first sees the synchronized acknowledge, and the data stay stable until the request drops"

# unread bits of the APB bus
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "byte address bits below a word, and write-data bits above every register's fields, are ignored by the interface"

# lockup latch of the scan chain into the APB registers
[[allow]]
what = "latch"
names = ["scan_lockup_7"]
reason = "chain 7 passes from the clk registers to the apb_pclk registers through a latch on clk that is open while clk is low, so the shift holds for half a period whatever the skew between the two trees"
