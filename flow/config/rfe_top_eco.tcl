# ======================================================================
# rfe_top_eco.tcl  Settings of the top's ECO stages
# ======================================================================
# Read by the swap ECO (eco.tcl) and the hold buffer ECO (eco_hold.tcl)
# only, after the level's own settings, so that a change here reruns
# those stages and not the routing before them.

# Inputs of the hardened tiles: the ECO's swaps hold the paths to them
# to this setup margin (ps). Flat timing of both netlists read setup
# about 40 ps worse at such pins than the top's timing on the tile's
# view did: -18.8 ps against +21.9 ps at tile 4's pix_out_ready, and
# -7.5 ps against +32.4 ps at tile 3's blk_in_valid (runs B13 and E9).
set eco_block_input_setup_margin 50

# Hold buffers on the routed top (eco_hold.tcl). Sign-off read hold
# -5.8 ps at FF at 27 endpoints after the swap ECO, tile output pins
# wired straight to the top's registers (run S12), and flat timing of
# both netlists read up to 7.5 ps less than the top's timing on the
# tile's view on such paths (runs B13 and E9): paths launched at a
# tile's output pin are held to 10 ps, any other to 2 ps. Run H2, with
# 3 ps and 12 ps and each buffer legalised beside its endpoint, stopped
# in its detailed route (DRT-1231); each buffer now stands on free sites
# of its own (eco_buffer_gap_sites).
#
# Run H4, with 10 ps after a block, left five such paths with no buffer
# at +5.2 to +7.6 ps on the top's timing at FF once the whole top was
# routed again (they stood over 10 ps before it), and flat timing read
# them 7.3 to 7.8 ps lower still, at -2.2 ps to -0.2 ps (run E13). The
# block margin is 16 ps, which leaves room for both.
set eco_buffer_hold_margin       2
set eco_buffer_block_hold_margin 16
set eco_buffer_gap_sites         2
# Run H3 put 204 buffers at 168 endpoints apart from every other cell
# and stopped as H2 did, on the same pin, in the incremental route's 2nd
# iteration: the top is routed again in whole after the buffers.
set eco_buffer_reroute           all

# Swap ECO (eco.tcl): the register that captures a path launched at a
# tile's output pin takes a slower flavour while the path's hold slack is
# under this margin (ps), on the top's timing on the tile's view. Flat
# timing read such paths 7.3 to 7.8 ps lower (runs B13 and E13).
set eco_block_hold_margin        10
# Setup sizing in the hold buffer stage (eco_size.tcl): buffers and
# inverters on paths under this setup margin at SS (ps) take one drive
# up. The swap ECO left run E18 at -22.4 ps on a path whose cells were
# all SLVT already; the routing stage's own margin is 10 ps.
set eco_size_setup_margin        10
