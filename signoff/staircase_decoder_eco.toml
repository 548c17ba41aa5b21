include = "signoff/staircase_decoder.limits.toml"
name = "staircase_decoder_eco"
design = "designs/staircase_decoder_eco.json"

# The top keeps its own layout. Its ECO stage starts from the frozen top's
# routed database and writes the final layout again over the ECO'd
# partition's views; its GDS merges the ECO'd partition.
[files]
synth = "build/staircase_decoder/synth/staircase_decoder.v"
def = "build/eco/staircase_decoder/final/staircase_decoder.def"
gds = "build/eco/staircase_decoder/final/staircase_decoder.gds"

[frozen]
start = "build/staircase_decoder/route.def"
keep = ["netlist", "placement", "pins", "outline"]
reason = "the late change is an ECO inside the partition; the top's ECO stage starts from the frozen top's routed layout and keeps its netlist, placement, pins and outline"

[[mode]]
name = "func"
sdc = ["constraints/drivers.sdc", "constraints/staircase_decoder.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/drivers.sdc", "constraints/staircase_decoder.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "decoder_partition"
lef = "build/eco/decoder_partition/final/decoder_partition.lef"
gds = "build/eco/decoder_partition/final/decoder_partition.gds"
lib = { slow = "build/eco/decoder_partition/final/decoder_partition_slow.lib", typical = "build/eco/decoder_partition/final/decoder_partition_typical.lib", fast = "build/eco/decoder_partition/final/decoder_partition_fast.lib" }
report = "build/signoff/decoder_partition_eco/report.json"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request"]
reason = "four-phase request into the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.core_ack"]
reason = "four-phase acknowledge back into the management domain"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.access_write", "u_register_port.access_addr", "u_register_port.access_wdata"]
reason = "command held from the request's rising edge until it falls; the core uses it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.read_hold"]
reason = "read data held while the acknowledge is high; captured only after the synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
from = ["rst_n", "mgmt_rst_n"]
reason = "asynchronous reset ports, each synchronized in its own domain"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out[6]"
modes = ["func"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "register addresses are word aligned and the interface ignores the two low bits"

# FAULTS OF THE BENCH
# Each patch mirrors a mutant that once survived and applies to rtl/ ahead
# of the ECO's own patch.
[[fault]]
patch = "tests/faults/started_inverted_part5.patch"
build = "make build/eco/rtl/patched"
fails = "bench"

[[fault]]
patch = "tests/faults/partition_3_drop_in_flush.patch"
build = "make build/eco/rtl/patched"
fails = "bench"

[[fault]]
patch = "tests/faults/partition_0_stall_held.patch"
build = "make build/eco/rtl/patched"
fails = "bench"

[[fault]]
patch = "tests/faults/partition_1_drop_held.patch"
build = "make build/eco/rtl/patched"
fails = "bench"
