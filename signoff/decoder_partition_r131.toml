include = "signoff/decoder_partition_r13.limits.toml"
name = "decoder_partition_r131"
design = "designs/decoder_partition_r131.json"

# Release 1.3.1: release 1.3's partition with the own syndrome update and
# the frame arbiter mended, at 0.8 ns (1.25 GHz), synthesized and laid out
# anew, built in build/r131.
[files]
synth = "build/r131/decoder_partition/synth/decoder_partition.v"
def = "build/r131/decoder_partition/final/decoder_partition.def"
gds = "build/r131/decoder_partition/final/decoder_partition.gds"

[[mode]]
name = "func"
sdc = ["constraints/drivers.sdc", "constraints/r13/decoder_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/drivers.sdc", "constraints/r13/decoder_partition.shift.sdc"]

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
# budgets): at 0.8 ns, 480 ps outside for the spine and 320 ps inside to the
# port register.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]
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
# Release 1.2's faults, moved to release 1.3.1's copies of the correction
# unit and the receive queue where they change those, and the faults of the
# own syndrome update, the frame arbiter and the delivery budget.
[[fault]]
patch = "tests/faults/past_cutoff_partition_0.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r131_cutoff_marker_on_rejection.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r131_pass_four_only.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r131_radius_three_in_pass_three.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r131_final_pass_rejects_three.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r131_marker_offered_as_message.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r131_own_residual_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r131_own_slot_one.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r131_receive_one_cycle_late.patch"
fails = "bench"
