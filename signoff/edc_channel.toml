include = "signoff/edc_channel.limits.toml"
design = "designs/edc_channel.json"

[[mode]]
name = "func"
sdc = ["constraints/edc_channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/edc_channel_shift.sdc"]

[files]
synth = "build/flow/edc_channel/synth.v"
def = "build/flow/edc_channel/final.def"
gds = "build/flow/edc_channel/final.gds"

# Partition bench, with the north links driven directly
[[extra_bench]]
top = "edc_channel_tb"
files = ["model/edc_model_pkg.sv", "tb/edc_channel_tb.sv"]
timescale = "1ps/1ps"
plusargs = ["+test=training", "+test=retries"]

# Port budgets toward the top
# The partition registers every north port on both sides, and the top keeps
# 60% of the core cycle for its wires. Shift keeps the functional figures.
[[timing.port]]
name = "rec_*"
input_ns = [0.0, 0.565]
output_ns = [0.0, 0.565]

[[timing.port]]
name = "retry_*"
input_ns = [0.0, 0.565]
output_ns = [0.0, 0.565]

[[timing.port]]
name = "track_enable"
input_ns = [0.0, 0.565]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.565]

[[timing.port]]
name = "stat_*"
output_ns = [0.0, 0.565]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.565]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.565]

[[timing.port]]
name = "phy_*"
modes = ["shift"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched during layout"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rck_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each into a reset synchronizer of its own clock"

# Crossing initialization handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_crossing_init.rck_in_reset", "u_crossing_init.rck_in_window", "u_crossing_init.echo", "u_crossing_init.state", "u_crossing_init.core_in_reset"]
reason = "single-bit reset and window flags, command and echo, each through a two-flop synchronizer"

# Gray pointers and counts
[[crossing]]
scheme = "synchroniser"
from = [
  "u_hit_fifo.u_fifo.wr_gray",
  "u_hit_fifo.u_fifo.rd_gray",
  "u_retry_control.u_miss_fifo.wr_gray",
  "u_retry_control.u_miss_fifo.rd_gray",
  "u_code_fifo.u_fifo.wr_gray",
  "u_code_fifo.u_fifo.rd_gray",
  "u_retry_control.issued_gray",
  "u_retry_control.accepted_gray",
  "u_status_counters.words_gray",
  "u_status_counters.misses_gray",
]
reason = "Gray-coded FIFO pointers, issue and accept counts and status counters, which change one bit at a time"

# Single-bit enables and flags
[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.request", "u_config_crossing.acknowledge", "u_hit_fifo.hit_drop", "u_retry_control.miss_drop"]
reason = "toggles of the configuration handshake, each held until the other side answers, and sticky drop flags, each a level that stays put for many cycles"

# FIFO words
[[crossing]]
scheme = "qualified"
from = [
  "u_hit_fifo.u_fifo.g_gated.g_entry[0].word", "u_hit_fifo.u_fifo.g_gated.g_entry[1].word", "u_hit_fifo.u_fifo.g_gated.g_entry[2].word", "u_hit_fifo.u_fifo.g_gated.g_entry[3].word", "u_hit_fifo.u_fifo.g_gated.g_entry[4].word", "u_hit_fifo.u_fifo.g_gated.g_entry[5].word", "u_hit_fifo.u_fifo.g_gated.g_entry[6].word", "u_hit_fifo.u_fifo.g_gated.g_entry[7].word",
  "u_retry_control.u_miss_fifo.memory",
  "u_code_fifo.u_fifo.memory",
]
reason = "FIFO entries are read only at slots that the synchronized write pointer shows as written"

# Configuration taken behind a synchronized request
[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.held"]
reason = "copy of the training enable, WINDOW and ALT_OFFSET, loaded only while the request toggle equals the synchronized acknowledge and taken on the rck side one edge after the synchronized request has toggled, so it is stable for two rck edges before it is sampled"

# Review fixes undone, one each
[[fault]]
patch = "tests/faults/bin_every_window.patch"
fails = "bench:run/test=training"

[[fault]]
patch = "tests/faults/short_miss_fifo.patch"
fails = "bench:run/test=storm"

[[fault]]
patch = "tests/faults/untagged_returns.patch"
fails = "bench:run/test=retries"

[[fault]]
patch = "tests/faults/offset_follows_register.patch"
fails = "bench:run/test=retries"

[[fault]]
patch = "tests/faults/no_resend_after_rck_reset.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/faults/reset_assert_unsynchronized.patch"
fails = "bench:run/test=reset_sweep"

[[fault]]
patch = "tests/faults/clear_by_own_reset.patch"
fails = "bench:run/test=reset_sweep"

[[fault]]
patch = "tests/faults/gate_ignores_resend.patch"
fails = "bench:run/test=training"

[[fault]]
patch = "tests/faults/reset_assert_on_edge.patch"
fails = "bench:run/test=storm"

[[fault]]
patch = "tests/faults/marks_without_latency.patch"
fails = "bench:run/test=workload"

# Repairs after release 3.0 undone, one each
[[fault]]
patch = "tests/faults/join_outside_window.patch"
fails = "bench:run/test=reset_pairs,retry_cancel,cfg_crossing,core_reset_training,hist_read_stress"

[[fault]]
patch = "tests/faults/cancel_to_issue_count.patch"
fails = "bench:run/test=reset_pairs,retry_cancel,cfg_crossing,core_reset_training,hist_read_stress"

[[fault]]
patch = "tests/faults/configuration_unsynchronized.patch"
fails = "bench:run/test=reset_pairs,retry_cancel,cfg_crossing,core_reset_training,hist_read_stress"
