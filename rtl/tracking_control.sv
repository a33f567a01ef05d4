// Window sequencing and record collection on the gated clk_core side. Every
// cycle it takes one sample from the hit FIFO and registers it for the lanes.
// A window opens at its first sample and closes one cycle after its last, once
// the lanes hold its full sums. The collector moves held records to the record
// link, lowest lane first and upper before lower.
module tracking_control
  import edc_pkg::*;
#(
  parameter int PHASE_BITS = 1
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  drain,

  // hit FIFO
  input  logic                                  fifo_empty,
  input  logic [6*PINS-1:0]                     fifo_counts,
  input  logic                                  fifo_first,
  input  logic                                  fifo_last,
  input  logic [PHASE_BITS-1:0]                 fifo_phase,
  input  logic [4:0]                            fifo_bin,
  output logic                                  fifo_pop,

  // training
  input  logic                                  track_enable,
  input  logic [15:0]                           cfg_hit_limit,

  // lanes
  output logic                                  sample_valid,
  output logic [6*PINS-1:0]                     sample_counts,
  output logic                                  sample_first,
  output logic [PHASE_BITS-1:0]                 sample_phase,
  output logic                                  close,
  output logic [4:0]                            close_bin,
  output logic [PHASE_BITS-1:0]                 close_phase,
  output logic [15:0]                           hit_limit,
  input  logic [2*TRACKING_LANES-1:0]           slot_valid,
  input  logic [2*TRACKING_LANES-1:0][15:0]     slot_count,
  input  logic [TRACKING_LANES-1:0][4:0]        lane_bin,
  input  logic [TRACKING_LANES-1:0][PHASE_BITS-1:0] lane_phase,
  input  logic [TRACKING_LANES-1:0]             lane_drop,
  output logic [2*TRACKING_LANES-1:0]           slot_take,

  // record link
  output logic                                  rec_valid,
  input  logic                                  rec_ready,
  output logic [RECORD_BITS-1:0]                rec_data,

  output logic                                  record_drop,
  output logic                                  work_pending
);

  localparam int SLOTS = 2 * TRACKING_LANES;

  logic                   window_open;
  logic                   track_enable_previous;
  logic [SLOTS-1:0]       slot_select;
  logic                   slot_found;
  logic [RECORD_BITS-1:0] slot_record;
  logic                   advance;

  // samples
  // In reset the FIFO is drained, except while the crossing state settles.
  // The sample register gives the lanes a whole cycle for their sums.
  logic       sample_last;
  logic [4:0] sample_bin;

  assign fifo_pop = ~fifo_empty & (~rst | drain);

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= fifo_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      sample_counts <= fifo_counts;
      sample_first <= fifo_first;
      sample_last <= fifo_last;
      sample_phase <= fifo_phase;
      sample_bin <= fifo_bin;
    end
  end

  // window open and close
  always_ff @(posedge clk) begin
    if (rst) begin
      window_open <= 1'b0;
      close <= 1'b0;
    end else begin
      close <= sample_valid & sample_last & window_open;
      if (sample_valid && sample_first) begin
        window_open <= 1'b1;
      end else if (sample_valid && sample_last) begin
        window_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid && sample_last) begin
      close_bin <= sample_bin;
      close_phase <= sample_phase;
    end
  end

  // hit limit, taken at the start of training
  always_ff @(posedge clk) begin
    if (rst) begin
      track_enable_previous <= 1'b0;
    end else begin
      track_enable_previous <= track_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (track_enable && !track_enable_previous) begin
      hit_limit <= cfg_hit_limit;
    end
  end

  // collector
  always_comb begin
    slot_select = '0;
    slot_found = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_valid[slot] && !slot_found) begin
        slot_select[slot] = 1'b1;
        slot_found = 1'b1;
      end
    end
  end

  always_comb begin
    slot_record = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_select[slot]) begin
        slot_record = slot_record
                    | {5'((slot / 2) * PINS_PER_LANE) + 5'(lane_phase[slot/2]),
                       1'(slot % 2), lane_bin[slot/2], slot_count[slot]};
      end
    end
  end

  // The output register advances on rec_ready at the port, because a registered
  // ready could not tell whether the record was taken at this edge.
  assign advance = ~rec_valid | rec_ready;
  assign slot_take = advance ? slot_select : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid <= 1'b0;
    end else if (advance) begin
      rec_valid <= slot_found;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      rec_data <= slot_record;
    end
  end

  // drop flag
  always_ff @(posedge clk) begin
    if (rst) begin
      record_drop <= 1'b0;
    end else if (|lane_drop) begin
      record_drop <= 1'b1;
    end
  end

  assign work_pending = sample_valid | close | slot_found | rec_valid;

endmodule
