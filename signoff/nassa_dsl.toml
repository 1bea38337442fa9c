# ==============================================================================
# nassa_dsl.toml : sign-off configuration of the top
# ==============================================================================

include = "signoff/nassa_dsl.limits.toml"
design  = "design.json"

[files]
synth = "build/nassa_dsl/synth/nassa_dsl.v"
def   = "build/nassa_dsl/final/nassa_dsl.def"
gds   = "build/nassa_dsl/final/nassa_dsl.gds"

# ------------------------------------------------------------------------------
# Hardened tile
# ------------------------------------------------------------------------------
[[macro]]
name = "nassa_tile"
lef  = "build/nassa_tile/final/nassa_tile.lef"
gds  = "build/nassa_tile/final/nassa_tile.gds"
lib  = { slow = "build/nassa_tile/final/nassa_tile_slow.lib", typical = "build/nassa_tile/final/nassa_tile_typical.lib", fast = "build/nassa_tile/final/nassa_tile_fast.lib" }

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/nassa_dsl_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nassa_dsl_shift.sdc"]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous compute reset, sampled as data by the three-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.fabric_link_reset*", "u_reset.core_reset*"]
reason = "each domain's reset state, told to the other domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.write_toggle*", "u_cdc.status_ack*"]
reason = "fabric toggles of the configuration write and the status acknowledge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.status_request*"]
reason = "compute toggle that requests a status copy"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.write_select_q*", "u_cdc.write_data_q*", "u_cdc.write_strobe_q*"]
reason = "write held in the fabric domain until its toggle has passed the synchronizer and been taken"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.bundle_hold*"]
reason = "status bundle held in the compute domain while its request toggle is in flight"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
[power]
mode     = "func"
workload = "test=workload"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"
