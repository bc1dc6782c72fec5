# ======================================================================
# rfe_tile.toml  Tile sign-off configuration
# ======================================================================

include = "signoff/rfe_tile.limits.toml"
design  = "designs/rfe_tile.json"

[files]
synth = "build/tile/1_synth.v"
odb   = "build/tile/9_final.odb"
gds   = "build/tile/9_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rfe_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rfe_tile.sdc"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis; the RTL ties scan_out low"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the tile has no synchronizer of its own, so test_mode, which bypasses the top's reset synchronizers, has no user in the tile; the port is kept so that every tile has the interface of the plan"

# ----------------------------------------------------------------------
# Ring and core crossings
# ----------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["*cfg_req", "*cfg_seen", "*st_req", "*st_seen", "*wr_req", "*wr_seen"]
reason = "toggle handshakes of the ring node between ring_clk and core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["*core_up", "*core_down_seen"]
reason = "level handshake of the core's presence after a core reset"

[[crossing]]
scheme = "qualified"
from   = ["*g_rw.hold", "*g_status.hold", "*wr_hold", "*wr_hold_valid"]
reason = "held buses, captured only on a synchronized toggle of their own handshake"
