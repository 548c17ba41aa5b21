include = "signoff/decoder_partition_r11.limits.toml"
name = "decoder_partition_r11"
design = "designs/decoder_partition_r11.json"

# Release 1.1: the recovered partition, with the late change in its RTL,
# built in build/r11.
[files]
synth = "build/r11/decoder_partition/synth/decoder_partition.v"
def = "build/r11/decoder_partition/final/decoder_partition.def"
gds = "build/r11/decoder_partition/final/decoder_partition.gds"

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

# FAULTS OF THE BENCH
# The partition's faults of release 1.0.1. The bench reads the RTL that the
# design lists, so a planted patch needs no rebuild. The correction unit's
# patch is made again for its release 1.1 copy.
[[fault]]
patch = "tests/faults/past_cutoff_partition_0.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r11_cutoff_marker_on_rejection.patch"
fails = "bench"
