# ======================================================================
# unmatched_constraint.sdc  Bad input for the CI flow check
# ======================================================================

# The tile has no port of this name, so the check must fail.
set_input_delay -clock core_clk 100 [get_ports blk_in_parity]
