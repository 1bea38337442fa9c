# ==============================================================================
# nassa_tile.toml : sign-off configuration of the tile
# ==============================================================================

include = "signoff/nassa_tile.limits.toml"
design  = "designs/nassa_tile.json"

[files]
synth = "build/nassa_tile/synth/nassa_tile.v"
def   = "build/nassa_tile/final/nassa_tile.def"
gds   = "build/nassa_tile/final/nassa_tile.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/nassa_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nassa_tile_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Stream ports: the top's budget plus 60 ps for its port buffer and stub
[[timing.port]]
name     = ["site_in_valid", "site_in_data", "site_out_ready"]
modes    = ["func"]
input_ns = [0.0, 0.505]

[[timing.port]]
name      = ["site_in_ready", "site_out_valid", "site_out_data"]
modes     = ["func"]
output_ns = [0.0, 0.460]

# Spine ports, registered at both ends: half the period each side
[[timing.port]]
name     = ["rst_n"]
modes    = ["func"]
input_ns = [0.0, 0.444]

[[timing.port]]
name      = ["tile_done", "tile_saturated"]
modes     = ["func"]
output_ns = [0.0, 0.444]

# Scan ports where timed in func take the stream budgets
[[timing.port]]
name     = ["scan_en", "scan_in"]
modes    = ["func"]
input_ns = [0.0, 0.505]

[[timing.port]]
name      = ["scan_out"]
modes     = ["func"]
output_ns = [0.0, 0.460]

# Scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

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
