# DESIGN RULES
repair_design

# SETUP
# Sizing, buffering and threshold swaps on the placed netlist. Paths still failing
# after this are reported for the RTL rather than forced.
repair_timing -setup -setup_margin 0 -max_passes 10 -repair_tns 100
