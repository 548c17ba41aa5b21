# Release 1.1: the recovered partition. Settings that differ from release
# 1.0.1's layout; the rest stand in settings.tcl.

# SPARE CELLS
set spare_share 0.01

# SCAN
# Synthesis ties the test enable of the clock gates that it infers.
set clock_gate_test_port test_mode

# CLOCK TREE
set scan_reorder 1

# The SRAM clocks are gated by their enables. Each gate takes a leaf
# buffer's place in the register tree and drives its SRAM through a tree
# buffer, so the gate is chosen for a short, sharp edge into that buffer.
set macro_clock_gates 1

# Both modes hold scan_en and test_mode constant, so their nets are
# estimated without wire and never repaired, and the tree builder then moves
# the clock gates on test_mode. Both are freed for a repair of their slew
# once the tree is built.
set cts_repair_ports {scan_en test_mode}
