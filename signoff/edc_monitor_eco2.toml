include = "signoff/edc_monitor.limits.toml"
name = "edc_monitor-eco2"
design = "designs/edc_monitor_eco2.json"

[[mode]]
name = "func"
sdc = ["constraints/edc_monitor_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/edc_monitor_shift.sdc"]

# Release 2.1: the routed 2.0 top with the metal-only ECO 2, checked
# against the resynthesized patched RTL
[files]
synth = "build/flow/edc_monitor_eco2/synth.v"
def = "build/flow/edc_monitor_eco2/final.def"
gds = "build/flow/edc_monitor_eco2/final.gds"

# Histogram SRAMs
[[macro]]
name = "fakeram_256x64"
model = ["build/eco2/src/tb/models/fakeram_256x64.sv"]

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
files = ["build/eco2/src/model/edc_model_pkg.sv", "build/eco2/src/tb/edc_monitor_tb.sv", "build/eco2/src/tb/clock_gate_watch.sv"]
defines = ["CLOCK_GATE_WATCH"]
timescale = "1ps/1ps"
plusargs = ["+test=axi", "+test=training"]

# Review fix undone, in the patched copy
[[fault]]
patch = "tests/faults/divider_on_core_reset.patch"
build = "make eco-source ECO=eco2"
fails = "bench:run/test=resets"

# Rule of release 1.1 undone in the patched copy: read-only writes answer OKAY again
[[fault]]
patch = "tests/faults/read_only_okay.patch"
build = "make eco-source ECO=eco2"
fails = "bench:run/test=read_only_writes"

# The ECO undone in the patched copy: STATUS[17] reads 0 again
[[fault]]
name = "retry_stall_undone"
build = "cp rtl/axi_registers.sv rtl/edc_monitor.sv rtl/retry_merge.sv build/eco2/src/rtl/"
fails = "bench:run/test=retry_stall"

# Metal only: every cell of the routed 2.0 top stays as and where it was,
# fill included. The change is in the wires and vias of M1 to M5 (V1 to V4
# between them), since the old wires of two touched nets reach M5 and the
# ECO routes below M6. The check holds the layers it names unchanged, so
# they are the others: V0 and V5 up to the pad layer. The clock tree keeps
# its cells and sinks, since the spare flop was already a sink of the
# ungated clk_core leaf beside the retry merge.
[frozen]
start = "build/flow/edc_monitor/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V0", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 2.0's base layers are with the chip, so release 2.1 changes metal only"

# Bounds from the mapping (eco/eco2/mapping.tcl). No cell is added,
# removed, moved or resized. A rerouted net is one whose pins change: the
# four nets of the ECO (stall_next, retry_stall_n, retry_stall,
# status_bit), the five existing nets that gain a spare's input (form,
# core_rst, not_hist_complete, status_word, read_value), the scan input
# and scan enable nets that the flop joins, and at most one tie net for
# each of the 12 spare inputs taken off its tie (SDFH D, SI and SE, AOI21
# three, INV one, AO32 five), so at most 4 + 5 + 2 + 12 = 23. A clock pin
# moved to another leaf would add its old and new net, 25 in all. The
# router holds every other net as fixed wiring (flow/eco/route.tcl).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 25
