# ----------------------------------------------------------------------------
# sccc_dec_vt.toml: sign-off configuration of the Vt recovery ECO
# ----------------------------------------------------------------------------

include = "signoff/sccc_dec_vt.limits.toml"
design  = "design.json"
patience = 3

# Layout views of the ECO
[files]
synth = "build/eco/results/asap7/sccc_dec/base/1_2_yosys.v"
def   = "build/eco/results/asap7/sccc_dec/base/6_final.def"
gds   = "build/eco/results/asap7/sccc_dec/base/6_final.gds"

# Start of the ECO: the frozen design's routed layout. A swap between
# flavours of one footprint moves no cell, pin or wire.
[frozen]
start  = "build/flow/results/asap7/sccc_dec/base/6_final.def"
keep   = ["logic", "placement", "pins", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9",
          "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "Vt recovery swaps LVT cells to their RVT twins of the same footprint on the routed database"

# Leakage at TT after the swap, recorded against the frozen design's
[[goal]]
figure = "leakage_power_mw"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/sccc_dec_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sccc_dec_shift.sdc"]

# Memories: the kit's macros with the project's own models
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

# Scan, added by the layout flow
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# Lockup latch of the scan stitch
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "the layout flow puts a lockup latch where a scan chain passes from ring_clk to clk"

# Port budgets that the specification sets beyond the locked ones
# (specification 10.3)
[[timing.port]]
name     = ["ring_rst_n"]
modes    = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Clock-domain crossings (specification 9 and 10.2)
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.offer"]
reason = "offer level of the configuration hand-over, into the two-flop synchronizer u_config.u_offer_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.ack", "u_config.loaded", "u_config.rst"]
reason = "acknowledge, loaded flag and core-reset flag of the hand-over, each into a two-flop synchronizer of the ring node"

[[crossing]]
scheme = "synchroniser"
from   = ["u_status.bursts_gray", "u_status.malformed_gray"]
reason = "status counters kept in Gray code, so one bit changes per increment, each bit into a two-flop synchronizer of the ring node"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.committed_table", "u_ring.committed_scale"]
to     = ["u_config.active_table", "u_config.active_scale"]
reason = "the committed set stays frozen while the offer or its acknowledge is high, and the core copies it only under the synchronized offer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset.u_sync.first_stage"]
modes  = ["func"]
reason = "asynchronous core reset into its two-flop synchronizer"
