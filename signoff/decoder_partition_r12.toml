include = "signoff/decoder_partition_r12.limits.toml"
name = "decoder_partition_r12"
design = "designs/decoder_partition_r12.json"

# Release 1.2: release 1.1's routed partition with the radius of pair O's
# pass 2 changed in metal, built in build/r12 from build/r11.
# The equivalence reference is release 1.1's synthesized netlist with the
# changed cone of release 1.2's synthesis (flow/eco/reference.py); make
# equiv-r12 proves it and the routed netlist against release 1.2's RTL.
# The final folder can be set to the spare trial's (make eco-spare-trial).
[vars]
final = "build/r12/decoder_partition/final"

[files]
synth = "build/r12/decoder_partition/eco/reference.v"
def = "$final/decoder_partition.def"
gds = "$final/decoder_partition.gds"

# Every cell stays where release 1.1 placed it, and only M2 to M4 with the
# vias V1 to V3 may change. M1 is held because a jog on a cell's M1 pin
# breaks the kit's rule that V0 be as wide as M1.
[frozen]
start = "build/r11/decoder_partition/final/decoder_partition.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "placement", "clock_tree"]
layers = ["M1", "V4", "M5", "V5", "M6"]
reason = "release 1.2 is a metal-only change of release 1.1's routed partition: no cell is added, removed, resized or moved, new gates come only from the spare clusters, and only M2 to M4 and V1 to V3 change"

[[mode]]
name = "func"
sdc = ["constraints/drivers.sdc", "constraints/decoder_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/drivers.sdc", "constraints/decoder_partition.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"

# Port budgets of the partition, derived in the specification (Partition
# budgets): 600 ps outside for the spine, 400 ps inside to the port register.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[allow]]
what = "unread_input"
names = ["msg_rx_data[0]", "msg_rx_data[1]", "msg_rx_data[4]", "msg_rx_data[5]", "msg_rx_data[6]"]
reason = "the destination field and the two spare bits of an incoming message are for the crossbar; the destination has no use for them"

[[mutants.keep]]
module = "syndrome_memory"
reason = "Yosys writes the slot clear's variable part-select as a select from a 16-bit constant with a negative base, and Verilator takes that base as 0. Pair slots 1 to 7 were then never cleared in the mutant runs, so the baseline failed. The RTL as written clears them."

# FAULTS OF THE BENCH
# The partition's faults of releases 1.0.1 and 1.1. The bench reads the RTL
# that the design lists, so a planted patch needs no rebuild. The correction
# unit's patch is made again for its release 1.2 copy.
[[fault]]
patch = "tests/faults/past_cutoff_partition_0.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r12_cutoff_marker_on_rejection.patch"
fails = "bench"

# Release 1.2's own: the rule in the wrong passes or at the wrong count, and
# the receive queue's survivor of release 1.1's mutant draws.
[[fault]]
patch = "tests/faults/r12_pass_four_only.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r12_radius_three_in_pass_three.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r12_final_pass_rejects_three.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/marker_offered_as_message.patch"
fails = "bench"
