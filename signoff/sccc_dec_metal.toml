# ----------------------------------------------------------------------------
# sccc_dec_metal.toml: sign-off configuration of the metal-only ECO
# ----------------------------------------------------------------------------

include = "signoff/sccc_dec_metal.limits.toml"
design  = "build/eco_metal/sccc_dec_metal.json"
patience = 3

# Layout views of the ECO; synthesis is the patched copy's
[files]
synth = "build/eco_metal/synth/sccc_dec.v"
def   = "build/eco_metal/layout/results/asap7/sccc_dec/base/6_final.def"
gds   = "build/eco_metal/layout/results/asap7/sccc_dec/base/6_final.gds"

# Start of the ECO: the Vt level's routed layout. The change moves pins of
# the logic onto spare cells that the base layers already hold, and rewires
# them in metal alone.
[frozen]
start  = "build/eco/results/asap7/sccc_dec/base/6_final.def"
keep   = ["base_layers", "placement", "pins", "outline"]
reason = "the memory schedule change is made in the metal layers on spare cells of the Vt level, so its base layers, placement, pins and outline stay"

# Targets of the ECO (specification 7.4 and 12.5): the Vt recovery ECO's
# setup guard and the block's hold floor; power below the Vt level's on the
# same workload is judged by make metal-report.
[[goal]]
figure = "setup_slack_ns"
min    = 0.020

[[goal]]
figure = "hold_slack_ns"
min    = 0.010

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
