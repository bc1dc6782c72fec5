# ======================================================================
# handoff_altered_sdc.sed  Bad input for the stand-alone SDC check
# ======================================================================

# A copy of a written SDC with its first input delay moved to 20 ps, so
# that the check must find the port's arrival changed.
0,/^set_input_delay /s/^set_input_delay [0-9.]* /set_input_delay 20.0000 /
