// Window marks as the hit FIFO stores them, for the mutant proofs
module window_view
  import edc_pkg::*;
#(
  parameter int PHASE_BITS = PINS_PER_LANE > 1 ? $clog2(PINS_PER_LANE) : 1
) (
  input  logic                  rck,
  input  logic                  rst,
  input  logic                  track_enable,
  input  logic [15:0]           cfg_window_length,
  output logic [4:0]            phy_scan_bin,
  output logic                  push,
  output logic [PHASE_BITS+6:0] stored
);

  logic                  first;
  logic                  last;
  logic [PHASE_BITS-1:0] phase;
  logic [4:0]            bin;

  window_control #(.PHASE_BITS(PHASE_BITS)) u_window_control (
    .rck(rck),
    .rst(rst),
    .track_enable(track_enable),
    .cfg_window_length(cfg_window_length),
    .phy_scan_bin(phy_scan_bin),
    .sample_push(push),
    .sample_first(first),
    .sample_last(last),
    .sample_phase(phase),
    .sample_bin(bin)
  );

  // The hit FIFO writes an entry only on a push.
  assign stored = push ? {bin, phase, last, first} : '0;

endmodule
