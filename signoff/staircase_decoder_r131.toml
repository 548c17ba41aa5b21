include = "signoff/staircase_decoder_r13.limits.toml"
name = "staircase_decoder_r131"
design = "designs/staircase_decoder_r131.json"

# Release 1.3.1: the top at 0.8 ns (1.25 GHz) on release 1.3.1's partitions,
# synthesized and laid out anew, built in build/r131.
[files]
synth = "build/r131/staircase_decoder/synth/staircase_decoder.v"
def = "build/r131/staircase_decoder/final/staircase_decoder.def"
gds = "build/r131/staircase_decoder/final/staircase_decoder.gds"

[[mode]]
name = "func"
sdc = ["constraints/drivers.sdc", "constraints/r13/staircase_decoder.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/drivers.sdc", "constraints/r13/staircase_decoder.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "decoder_partition"
lef = "build/r131/decoder_partition/final/decoder_partition.lef"
gds = "build/r131/decoder_partition/final/decoder_partition.gds"
lib = { slow = "build/r131/decoder_partition/final/decoder_partition_slow.lib", typical = "build/r131/decoder_partition/final/decoder_partition_typical.lib", fast = "build/r131/decoder_partition/final/decoder_partition_fast.lib" }
report = "build/r131/signoff/decoder_partition_r131/report.json"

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

[[mutants.keep]]
module = "syndrome_memory"
reason = "Yosys writes the slot clear's variable part-select as a select from a 16-bit constant with a negative base, and Verilator takes that base as 0. Pair slots 1 to 7 were then never cleared in the mutant runs, so the baseline failed. The RTL as written clears them."

# FAULTS OF THE BENCH
# Release 1.2's faults, carried over as they are: release 1.3.1 changes none
# of the files that they patch.
[[fault]]
patch = "tests/faults/credit_reset_5_to_4.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/started_inverted_part5.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r11_partition_3_drop_in_flush.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r11_partition_0_stall_held.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r11_partition_1_drop_held.patch"
fails = "bench"
