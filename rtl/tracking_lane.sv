// One tracking lane: the codes of its pins, the hit sums of the window in
// progress and the two records of the last window closed. Each sample adds the
// hits of the pin that the window's phase selects. At a window's close the
// codes of that pin move by the update rule and the sums become records,
// unless the records of the window before are still waiting.
module tracking_lane
  import edc_pkg::*;
#(
  parameter int PHASE_BITS = 1
) (
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          sample_valid,
  input  logic                          sample_first,
  input  logic [PHASE_BITS-1:0]         sample_phase,
  input  logic [6*PINS_PER_LANE-1:0]    sample_counts,

  input  logic                          close,
  input  logic [4:0]                    close_bin,
  input  logic [PHASE_BITS-1:0]         close_phase,
  input  logic [15:0]                   hit_limit,

  input  logic                          take_upper,
  input  logic                          take_lower,
  output logic                          record_valid_upper,
  output logic                          record_valid_lower,
  output logic [15:0]                   record_count_upper,
  output logic [15:0]                   record_count_lower,
  output logic [4:0]                    record_bin,
  output logic [PHASE_BITS-1:0]         record_phase,
  output logic                          record_drop,

  output logic [PINS_PER_LANE-1:0][13:0] pin_codes
);

  logic [15:0] sum_upper;
  logic [15:0] sum_lower;
  logic [2:0]  hits_upper;
  logic [2:0]  hits_lower;
  logic [6:0]  code_upper;
  logic [6:0]  code_lower;
  logic [6:0]  next_upper;
  logic [6:0]  next_lower;
  logic        step_up;
  logic        records_held;

  // window sums
  assign hits_upper = sample_counts[6*sample_phase +: 3];
  assign hits_lower = sample_counts[6*sample_phase+3 +: 3];

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      if (sample_first) begin
        sum_upper <= 16'(hits_upper);
        sum_lower <= 16'(hits_lower);
      end else begin
        sum_upper <= sum_upper + 16'(hits_upper);
        sum_lower <= sum_lower + 16'(hits_lower);
      end
    end
  end

  // update rule
  assign code_upper = pin_codes[close_phase][6:0];
  assign code_lower = pin_codes[close_phase][13:7];
  assign step_up = ~close_bin[4];

  always_comb begin
    next_upper = code_upper;
    if (sum_upper > hit_limit) begin
      if (step_up && code_upper != 7'd127) begin
        next_upper = code_upper + 1'b1;
      end else if (!step_up && code_upper != 7'd0) begin
        next_upper = code_upper - 1'b1;
      end
    end
  end

  always_comb begin
    next_lower = code_lower;
    if (sum_lower > hit_limit) begin
      if (step_up && code_lower != 7'd127) begin
        next_lower = code_lower + 1'b1;
      end else if (!step_up && code_lower != 7'd0) begin
        next_lower = code_lower - 1'b1;
      end
    end
  end

  for (genvar pin = 0; pin < PINS_PER_LANE; pin++) begin : g_pin
    always_ff @(posedge clk) begin
      if (rst) begin
        pin_codes[pin] <= {RESET_CODE_LOWER, RESET_CODE_UPPER};
      end else if (close && close_phase == PHASE_BITS'(pin)) begin
        pin_codes[pin] <= {next_lower, next_upper};
      end
    end
  end

  // records
  assign records_held = record_valid_upper | record_valid_lower;
  assign record_drop = close & records_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid_upper <= 1'b0;
      record_valid_lower <= 1'b0;
    end else if (close && !records_held) begin
      record_valid_upper <= 1'b1;
      record_valid_lower <= 1'b1;
    end else begin
      record_valid_upper <= record_valid_upper & ~take_upper;
      record_valid_lower <= record_valid_lower & ~take_lower;
    end
  end

  always_ff @(posedge clk) begin
    if (close && !records_held) begin
      record_count_upper <= sum_upper;
      record_count_lower <= sum_lower;
      record_bin <= close_bin;
      record_phase <= close_phase;
    end
  end

endmodule
