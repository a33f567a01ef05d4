// Hit FIFO from rck into the gated clk_core region, one sample an entry.
// Each entry has its own clock gate, because outside training no entry is
// written and in training each is written one rck cycle in eight.
module hit_fifo
  import edc_pkg::*;
#(
  parameter int PHASE_BITS = 1
) (
  input  logic                  scan_en,

  input  logic                  rck,
  input  logic                  rck_rst,
  input  logic                  rck_clear,
  input  logic                  push,
  input  logic [6*PINS-1:0]     push_counts,
  input  logic                  push_first,
  input  logic                  push_last,
  input  logic [PHASE_BITS-1:0] push_phase,
  input  logic [4:0]            push_bin,
  output logic                  hit_drop,

  input  logic                  clk_core,
  input  logic                  clk_gated,
  input  logic                  core_clear,
  input  logic                  pop,
  output logic                  empty,
  output logic [6*PINS-1:0]     sample_counts,
  output logic                  sample_first,
  output logic                  sample_last,
  output logic [PHASE_BITS-1:0] sample_phase,
  output logic [4:0]            sample_bin
);

  localparam int WIDTH = 6 * PINS + PHASE_BITS + 7;
  localparam int DEPTH = 8;

  logic full;

  gray_fifo #(
    .WIDTH(WIDTH),
    .DEPTH(DEPTH),
    .GATE_ENTRIES(1'b1)
  ) u_fifo (
    .scan_en(scan_en),
    .wr_clk(rck),
    .wr_sync_clk(rck),
    .wr_clear(rck_clear),
    .wr_push(push),
    .wr_data({push_bin, push_phase, push_last, push_first, push_counts}),
    .wr_full(full),
    .rd_clk(clk_gated),
    .rd_sync_clk(clk_core),
    .rd_clear(core_clear),
    .rd_pop(pop),
    .rd_data({sample_bin, sample_phase, sample_last, sample_first, sample_counts}),
    .rd_empty(empty)
  );

  // drop flag
  always_ff @(posedge rck) begin
    if (rck_rst) begin
      hit_drop <= 1'b0;
    end else if (push && full) begin
      hit_drop <= 1'b1;
    end
  end

endmodule
