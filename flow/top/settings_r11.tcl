# Release 1.1: the top on the recovered partitions. Settings that differ
# from release 1.0.1's layout; the rest stand in settings.tcl.

# CLOCK TREE
set scan_reorder 1
