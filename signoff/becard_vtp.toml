include = "signoff/becard_vtp.limits.toml"
design = "design.json"

# about 135,000 cells and eight macros: the tools get three times their
# usual time
patience = 3

[files]
synth = "build/becard_vtp/1_synth.v"
odb = "build/becard_vtp/6_final.odb"
gds = "build/becard_vtp/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/becard_vtp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/becard_vtp_shift.sdc"]

# the layout uses the flow's copy of the LEF, with antenna gate area on
# every input pin (the kit's LEF has none); 'make kit' builds it
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[timing.macro_pin]]
name = ["*.u_sram.u_macro/addr0", "*.u_sram.u_macro/addr1", "*.u_sram.u_macro/wmask0"]
reason = "the SRAM view limits address and mask slew to 0.04 ns, the last point of its typical-only tables, which no cell meets at the slow corner; the SDC's design limit of 0.75 ns holds these pins"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and their chains stitched after global placement; the clock gates take scan_en from the RTL"

# The specification gives the scan ports budgets only at scan shift. In
# operation they carry no data, and the SDC times them like the functional
# ports of their chain's clock: chains 0 to 6 on clk, chain 7 on ring_clk.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 6.25]

# clock-domain crossings, as the plan's crossing table gives them
[[crossing]]
scheme = "synchroniser"
from = ["u_config.core_ready_reg", "u_config.update_ack_reg", "u_ring.capture_req_reg", "u_ring.update_req_reg", "u_status.capture_ack_reg"]
reason = "handshake requests and acknowledges between clk and ring_clk, and the core's ready level, each a level held until the other side answers, into a two-stage vtp_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.ring[*]_reg"]
to = ["u_config.hold[*]_reg"]
reason = "ring bits loaded into the core's holding register only while the synchronised update request is high; the ring holds them while busy"

[[crossing]]
scheme = "qualified"
from = ["u_status.counter_snapshot[*]_reg"]
to = ["u_ring.capture_hold[*]_reg"]
reason = "counter snapshot loaded on the ring side only while the synchronised capture acknowledge is high; the snapshot holds until the request falls"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1_reg", "u_core_reset_sync.stage2_reg"]
reason = "core reset, asserted asynchronously and released through its own two-stage reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1_reg", "u_ring_reset_sync.stage2_reg"]
reason = "ring reset, asserted asynchronously and released through its own two-stage reset synchroniser"

# the hand-off abstract and timing models, built by 'make views' and
# copied into views/ by 'make views-commit'
[[rebuilt]]
committed = "views/becard_vtp.lef"
built = "build/becard_vtp/views/becard_vtp.lef"

[[rebuilt]]
committed = "views/becard_vtp_*.lib"
built = "build/becard_vtp/views/becard_vtp_*.lib"
