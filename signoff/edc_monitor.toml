include = "signoff/edc_monitor.limits.toml"
design = "designs/edc_monitor.json"

[[mode]]
name = "func"
sdc = ["constraints/edc_monitor_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/edc_monitor_shift.sdc"]

[files]
synth = "build/flow/edc_monitor/synth.v"
def = "build/flow/edc_monitor/final.def"
gds = "build/flow/edc_monitor/final.gds"

# Histogram SRAMs
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Hardened partition
[[macro]]
name = "edc_channel"
lef = "build/flow/edc_channel/edc_channel.lef"
gds = "build/flow/edc_channel/final.gds"
lib = { slow = "build/flow/edc_channel/edc_channel_slow.lib", typical = "build/flow/edc_channel/edc_channel_typical.lib", fast = "build/flow/edc_channel/edc_channel_fast.lib" }

# Port budgets beyond the specification's
# cfg_phase and the scan ports take the scheduler port's budget, and shift
# keeps the functional figures.
[[timing.port]]
name = "cfg_phase"
output_ns = [0.0, 0.470]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.470]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.470]

[[timing.port]]
name = "phy*"
modes = ["shift"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

[[timing.port]]
name = "sched_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.847]
output_ns = [0.0, 0.847]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched during layout"

# Resets
# The raw resets also enter the partitions, which synchronize them at their
# own pins. The partition's run checks those synchronizers.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "rck0_rst_n", "rck1_rst_n", "rck2_rst_n", "rck3_rst_n"]
to = ["u_channel0", "u_channel1", "u_channel2", "u_channel3"]
modes = ["func"]
reason = "asynchronous reset inputs of the hardened partitions, each synchronized inside the partition by its own reset synchronizer, which the partition's sign-off checks"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each into a reset synchronizer of its own clock at the top"

# AXI bits that no register uses
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "word addresses ignore address bits 1 and 0, and every writable register is at most 16 bits wide, so write data bits 31 to 16 and their byte strobes are never read"

# Regional clock gate activity (top mutants 102 and 104), watched at the
# gate cells by a bench of its own. It reaches inside the design, which the
# design's own bench may not, and the sign-off does not count an extra bench
# at a release.
[[extra_bench]]
top = "edc_monitor_tb"
files = ["model/edc_model_pkg.sv", "tb/edc_monitor_tb.sv", "tb/clock_gate_watch.sv"]
defines = ["CLOCK_GATE_WATCH"]
timescale = "1ps/1ps"
plusargs = ["+test=axi", "+test=training"]

# Faults, each in the project's copy with the bench made again from it
# Review fix undone
[[fault]]
patch = "tests/faults/divider_on_core_reset.patch"
fails = "bench:run/test=resets"

# Rule of release 1.1 undone: read-only writes answer OKAY again
[[fault]]
patch = "tests/faults/read_only_okay.patch"
fails = "bench:run/test=read_only_writes"

# Review row S7: the arbiter's device-and-macro queues one record shallower,
# which the aligned sweep at the shortest window (training run) catches
[[fault]]
patch = "tests/faults/arbiter_queue_shallow.patch"
fails = "bench:run/test=training"

# A held scheduler must not delay the alternate code: the issue counted only
# when the scheduler accepts the request
[[fault]]
patch = "tests/faults/issue_at_acceptance.patch"
fails = "bench:run/test=retries"

# ECO 2 undone: STATUS[17] reads 0 again
[[fault]]
patch = "tests/faults/retry_stall_undone.patch"
fails = "bench:run/test=retry_stall"

# Release 3.0 power target: 10% below release 2.1's 60.93 mW (run S31) on
# the same workload, corner, mode and macro figures
[[goal]]
figure = "power_mw"
max = 54.8

# Repairs after release 3.0 undone, one each
[[fault]]
patch = "tests/faults/reads_ahead_of_records.patch"
fails = "bench:run/test=reset_pairs,retry_cancel,cfg_crossing,core_reset_training,hist_read_stress"

[[fault]]
patch = "tests/faults/training_during_reset_sweep.patch"
fails = "bench:run/test=reset_pairs,retry_cancel,cfg_crossing,core_reset_training,hist_read_stress"

# A cfg reset alone must start no clear sweep: the clear handshake leaving
# the AXI logic's reset with a clear pending
[[fault]]
patch = "tests/faults/cfg_reset_starts_clear.patch"
fails = "bench:run/test=resets"
