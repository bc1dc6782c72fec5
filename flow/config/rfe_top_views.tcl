# ======================================================================
# rfe_top_views.tcl  Top settings with the tile views of a later stage
# ======================================================================

# The top's settings from its clock tree on. RFE_TILE_VIEWS names the
# stem of the tile's views (rfe_top.tcl), the routed tile's in the full
# flow. A trial may name the placed tile's, which have the same outline
# and pins, since the tile's pins are fixed at its floorplan.
source flow/config/rfe_top.tcl

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------
# The stock tree builder balanced the tile gates' branches against the
# ungated registers only coarsely: 400 to 900 ps apart (runs C7 and C10).
# The top draws its own distribution (top_clock_tree.tcl): a trunk up the
# spine, a one-dimensional H-tree over eight bands of the spine for
# core_clk's registers, a copy of each clock gate in each band that its
# loads reach, and a tile tree to each tile's own gate; the tree builder
# builds the local trees below the band roots and the copies, and
# top_clock_balance.tcl pads the roots.
set cts_before_tree      flow/top_clock_tree.tcl
set cts_after_tree       flow/top_clock_balance.tcl
set clock_bands          {core_clk 8 ring_clk 1}
set clock_trunk_cell     BUFx12f_ASAP7_75t_L
# Repeaters up to 90 um apart: at 51 um each BUFx12f stage of the trunk
# took 28 ps (first trial of top_clock_tree.tcl), mostly the cell's own
# delay, and the tile side of the tree sets every register's latency.
set clock_trunk_step     90.0
set clock_pad_cell       BUFx2_ASAP7_75t_L
set clock_pad_step_ps    14.0
set clock_pad_passes     5
# Mean arrival of the tile's port registers behind its clock pin at SS,
# which the tile's pin must come ahead of the top's registers: 373 ps for
# core_clk and 160 ps for ring_clk in the tile's sign-off run B10, with
# its ports' driving cell (BUFx2, about 20 ps) taken off.
set block_clock_latency_ps {core_clk 350.0 ring_clk 140.0}

# Combinational depth of the enable logic that moves beside the gate
# copies (top_clock_tree.tcl)
set ct_cone_depth        6

# Hold buffers that the top's own repair may add, in percent of the
# cells: the stage's repair stopped at RSZ-0060 after 11,259 buffers with
# 29 ps of hold still missing at the SRAMs' write data (trial of
# top_clock_balance.tcl with the stage's repair).
set clock_hold_buffer_percent 60

# Hold margin of the reset ports' repair in shift (top_clock_balance.tcl),
# which no later stage repairs
set reset_hold_margin 30

# Registers further than this (um, Manhattan) from their leaf's buffer
# get a buffer of their own (top_clock_balance.tcl). The ring reset
# synchronizer's flops sat 123 um from theirs (run S6). At 80 um, the leaf
# of tile 6's gate copy that also clocks its halo macro reached 64.2 ps of
# slew at TT at registers 50 um from its buffer (run S7).
set clock_leaf_reach     45.0

# SRAM clock pins further than this (um, Manhattan) from their leaf's
# driver get a buffer of their own beside the pin (top_clock_balance.tcl).
set macro_clock_reach    10.0

# Margin of the flow's stages on the ready port's input delay (ps,
# constraints/rfe_top.sdc); sign-off holds the budget without it.
set flow_ready_margin_ps 40

# Hold repairs leave the nets from input ports to the clock gates'
# enables alone and put their delay on the branches to the registers
# (enable_paths.tcl): the ready ports' hold buffers, on the port's own
# net, cost the output streams' gate copies their setup (run S9).
set hold_keep_enable_paths 1

# Registers that arrive more than this (ps, SS, placement parasitics)
# ahead of their clock's register mean get a run of pad buffers of their
# own (top_clock_balance.tcl). The registers of run C27 lay within 20 ps
# of the mean below it but for eleven, 62 and 107 ps early.
set clock_trim_ps        30.0

# Clock gates at ICGx4 (run C4)
set clock_gate_size      x4

# With the gates' branches balanced, setup and hold are repaired after
# the tree: by top_clock_balance.tcl in the clock tree stage, with the
# allowance above, and by the routing stage at global route.
set clock_tree_timing_repair 1
# The routing stage repairs hold to its margin on placement parasitics
# and then the endpoints under zero on global-route parasitics
# (route.tcl): on global-route parasitics alone, the repair of 408
# endpoints ran 92 minutes in the incremental global router and was
# stopped (run R11).
set route_hold_on_placement 1

# ----------------------------------------------------------------------
# Timing ECO
# ----------------------------------------------------------------------
# Threshold swaps cannot mend hold misses of the first tree's 400 ps of
# skew, so the first pass gives the ECO three rounds only.
set eco_max_rounds 3

# Hold margin of the ECO's swaps (ps). The ECO's own timing read hold
# +1.7 ps at FF where the sign-off read -1.1 ps at the input slice's
# spare entry (runs E8 and S9).
set eco_hold_margin 6
