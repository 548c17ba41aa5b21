include = "signoff/decoder_partition.limits.toml"
name = "decoder_partition_eco"
design = "designs/decoder_partition_eco.json"

# The late change on the frozen layout: the netlist synthesized from the
# patched RTL copy, and the ECO's final database.
[files]
synth = "build/eco/decoder_partition/synth/decoder_partition.v"
def = "build/eco/decoder_partition/final/decoder_partition.def"
gds = "build/eco/decoder_partition/final/decoder_partition.gds"

[frozen]
start = "build/decoder_partition/final/decoder_partition.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The six gates of apply_q's old input cone, which the ECO removes once the
# new cone drives the register (make eco-partition prints them).
except = ["_62219_", "_62220_", "_62221_", "_62222_", "_62223_", "_62224_"]
reason = "the late change is an ECO of the frozen partition, which keeps its outline, pins and macro and cell placement; the excepted cells are the old input cone of u_correction_unit.apply_q, left without loads by the change and removed"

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
# Each patch mirrors a mutant that once survived, or a hazard of the review,
# and applies to rtl/ ahead of the ECO's own patch.
[[fault]]
patch = "tests/faults/past_cutoff_partition_0.patch"
build = "make build/eco/rtl/patched"
fails = "bench"

[[fault]]
patch = "tests/faults/cutoff_marker_on_rejection.patch"
build = "make build/eco/rtl/patched"
fails = "bench"
