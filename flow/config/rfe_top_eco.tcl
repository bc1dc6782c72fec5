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

# Hold buffers on the routed top (eco_hold.tcl) are off: no margin is
# set, so that stage passes the database through. Run H2, with margins
# of 3 ps in general and 12 ps on paths launched by a tile's output pin
# (flat timing read hold up to 7.5 ps worse there than the top's own
# timing, runs B13 and E9), put 261 BUFx2 RVT buffers at 203 endpoints;
# its detailed route stopped in its 2nd iteration after 104 minutes with
# DRT-1231 on a pin that the ECO had not touched, at 944 violations.
