include = "signoff/matcher.limits.toml"
design = "designs/matcher.json"

# The top's run takes longer than a block's at every tool.
patience = 3

[files]
synth = "build/matcher/1_synth.v"
def = "build/matcher/11_final.def"
gds = "build/matcher/11_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "sector"
lef = "build/sector/views/sector.lef"
gds = "build/sector/11_final.gds"
lib = { slow = "build/sector/views/sector_slow.lib", typical = "build/sector/views/sector_typ.lib", fast = "build/sector/views/sector_fast.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/matcher_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/matcher_shift.sdc"]

# PORTS, functional mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# The enable is constant in functional mode.
[[timing.port]]
name = ["scan_en", "scan_mode"]
modes = ["func"]
input_ns = [0.0, 0.0]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside resets, asserted at any time and released through the clock root's synchronizers"

# Register ring handshake between clk_ring and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_register_access.acknowledge", "u_ring_node.request"]
reason = "request and acknowledge of the ring's handshake, each taken through a two-flop synchronizer in the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_register_access.read_data"]
to = ["u_ring_node.buffer"]
reason = "read data are held from the acknowledge on and have no reset; the ring side loads them only once its synchronized acknowledge is high"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_address", "u_ring_node.held_write", "u_ring_node.held_data"]
to = ["u_register_access.address", "u_register_access.data", "u_register_access.write"]
reason = "the held access is loaded only as its request rises and has no reset; the core side takes address, data and command on its synchronized request"

[[crossing]]
scheme = "other"
from = ["u_*ring*"]
to = ["scan_out"]
modes = ["func"]
reason = "chains 70 and 71 end on flops of the ring domain, whichever the stitching puts last (a ring node flop or the ring reset synchronizer, as the layout falls); in functional mode the scan outputs carry nothing that the chip reads"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops are swapped for scan flops after the floorplan and stitched into chains 64 to 72 after the first global placement"
