# Release 1.1: the recovered partition. Settings that differ from release
# 1.0.1's layout; the rest stand in settings.tcl.

# SPARE CELLS
set spare_share 0.01

# SCAN
# Synthesis ties the test enable of the clock gates that it infers.
set clock_gate_test_port test_mode

# CLOCK TREE
set scan_reorder 1
