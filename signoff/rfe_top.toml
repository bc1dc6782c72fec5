# ======================================================================
# rfe_top.toml  Top sign-off configuration
# ======================================================================

include = "signoff/rfe_top.limits.toml"
design  = "design.json"

[files]
synth = "build/top/1_synth.v"
odb   = "build/top/9_final.odb"
gds   = "build/top/9_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rfe_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rfe_top.sdc"]

# ----------------------------------------------------------------------
# Macros and the hardened tile
# ----------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "rfe_tile"
lef  = "build/tile/9_final.lef"
gds  = "build/tile/9_final.gds"
lib  = { slow = "build/tile/9_final_SS.lib", typical = "build/tile/9_final_TT.lib", fast = "build/tile/9_final_FF.lib" }

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis; the RTL ties scan_out low"

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "in test mode the synchronizers pass the reset ports straight to the flops"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous assertion, release through the two-stage synchronizers"

# ----------------------------------------------------------------------
# Scan inputs
# ----------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["scan_in"]
modes  = ["func"]
reason = "in func scan_en is 0, so no scan flop of either level captures SI and the scan inputs, which reach only SI and the tiles' scan pins, are left untimed; shift times them"

# ----------------------------------------------------------------------
# Ring and core crossings
# ----------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["*cfg_req", "*cfg_seen", "*st_req", "*st_seen", "*wr_req", "*wr_seen"]
reason = "toggle handshakes of the ring node between ring_clk and core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["*core_up", "*core_down_seen", "*ring_pending"]
reason = "level handshake of the core's presence after a core reset, and the ring node's outstanding crossings that hold the tile's clock gate open"

[[crossing]]
scheme = "qualified"
from   = ["*g_rw.hold", "*g_status.hold", "*wr_hold", "*wr_hold_valid"]
reason = "held buses, captured only on a synchronized toggle of their own handshake"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = [
  "m_axis_tdata[30]",
  "m_axis_tdata[31]",
  "m_axis_tdata[62]",
  "m_axis_tdata[63]",
  "m_axis_tdata[94]",
  "m_axis_tdata[95]",
  "m_axis_tdata[126]",
  "m_axis_tdata[127]",
  "m_axis_tdata[158]",
  "m_axis_tdata[159]",
  "m_axis_tdata[190]",
  "m_axis_tdata[191]",
  "m_axis_tdata[222]",
  "m_axis_tdata[223]",
  "m_axis_tdata[254]",
  "m_axis_tdata[255]",
  "m_axis_tdata[286]",
  "m_axis_tdata[287]",
  "m_axis_tdata[318]",
  "m_axis_tdata[319]",
  "m_axis_tdata[350]",
  "m_axis_tdata[351]",
  "m_axis_tdata[382]",
  "m_axis_tdata[383]",
  "m_axis_tdata[414]",
  "m_axis_tdata[415]",
  "m_axis_tdata[446]",
  "m_axis_tdata[447]",
  "m_axis_tdata[478]",
  "m_axis_tdata[479]",
  "m_axis_tdata[510]",
  "m_axis_tdata[511]",
  "m_axis_tdata[542]",
  "m_axis_tdata[543]",
  "m_axis_tdata[574]",
  "m_axis_tdata[575]",
  "m_axis_tdata[606]",
  "m_axis_tdata[607]",
  "m_axis_tdata[638]",
  "m_axis_tdata[639]",
  "m_axis_tdata[670]",
  "m_axis_tdata[671]",
  "m_axis_tdata[702]",
  "m_axis_tdata[703]",
  "m_axis_tdata[734]",
  "m_axis_tdata[735]",
  "m_axis_tdata[766]",
  "m_axis_tdata[767]",
  "m_axis_tdata[798]",
  "m_axis_tdata[799]",
  "m_axis_tdata[830]",
  "m_axis_tdata[831]",
  "m_axis_tdata[862]",
  "m_axis_tdata[863]",
  "m_axis_tdata[894]",
  "m_axis_tdata[895]",
  "m_axis_tdata[926]",
  "m_axis_tdata[927]",
  "m_axis_tdata[958]",
  "m_axis_tdata[959]",
  "m_axis_tdata[990]",
  "m_axis_tdata[991]",
  "m_axis_tdata[1022]",
  "m_axis_tdata[1023]",
]
reason = "bits 32j+31:32j+30 of every output stream beat are zero, since a pixel holds 30 bits in a 32-bit slot (specification, section 6.5)"
