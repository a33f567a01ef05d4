// Training windows on the rck side. A cycle counter steps through windows of
// W cycles and drives each window's sweep bin on phy_scan_bin. The PHY takes a
// bin PHY_LATENCY cycles to apply, and the tap register adds one more, so the
// window marks run through a delay line of that length before they label the
// samples written into the hit FIFO.
module window_control
  import edc_pkg::*;
#(
  parameter int PHASE_BITS = 1
) (
  input  logic                  rck,
  input  logic                  rst,
  input  logic                  track_enable,
  input  logic [15:0]           cfg_window_length,
  output logic [4:0]            phy_scan_bin,
  output logic                  sample_push,
  output logic                  sample_first,
  output logic                  sample_last,
  output logic [PHASE_BITS-1:0] sample_phase,
  output logic [4:0]            sample_bin
);

  localparam int DELAY = PHY_LATENCY + 1;

  logic                  active;
  logic [13:0]           position;
  logic                  low_carry;
  logic [PHASE_BITS-1:0] phase;
  logic [15:0]           window_length;
  logic [15:0]           window_clamped;
  logic [13:0]           window_before_last;
  logic                  at_last;
  logic [DELAY:1]        mark_valid;
  logic [DELAY:1]        mark_first;
  logic [DELAY:1]        mark_last;
  logic [PHASE_BITS-1:0] held_phase;
  logic [4:0]            held_bin;

  // window length, taken at the start of training
  always_ff @(posedge rck) begin
    if (!active) begin
      window_length <= cfg_window_length;
    end
  end

  always_comb begin
    if (window_length < 16'(MIN_WINDOW)) begin
      window_clamped = 16'(MIN_WINDOW);
    end else if (window_length > 16'(MAX_WINDOW)) begin
      window_clamped = 16'(MAX_WINDOW);
    end else begin
      window_clamped = window_length;
    end
  end

  // The compare value lags the length by one cycle, which the first window
  // never needs. The last position is flagged a cycle ahead, to keep the
  // compare off the counter's path.
  always_ff @(posedge rck) begin
    window_before_last <= 14'(window_clamped - 16'd2);
  end

  always_ff @(posedge rck) begin
    if (!active || at_last) begin
      at_last <= 1'b0;
    end else begin
      at_last <= position == window_before_last;
    end
  end

  // window counter and sweep bin
  always_ff @(posedge rck) begin
    if (rst) begin
      active <= 1'b0;
      phase <= '0;
      phy_scan_bin <= '0;
    end else if (!track_enable) begin
      active <= 1'b0;
    end else if (!active) begin
      active <= 1'b1;
      phase <= '0;
      phy_scan_bin <= '0;
    end else if (at_last) begin
      if (phase == PHASE_BITS'(PINS_PER_LANE - 1)) begin
        phase <= '0;
        phy_scan_bin <= phy_scan_bin + 1'b1;
      end else begin
        phase <= phase + 1'b1;
      end
    end
  end

  // Position in the window. The low four bits carry into the rest through a
  // register, so that no carry chain spans all 14 bits.
  always_ff @(posedge rck) begin
    if (!active || at_last) begin
      position[3:0] <= '0;
      low_carry <= 1'b0;
    end else begin
      position[3:0] <= position[3:0] + 1'b1;
      low_carry <= position[3:0] == 4'd14;
    end
  end

  always_ff @(posedge rck) begin
    if (!active || at_last) begin
      position[13:4] <= '0;
    end else if (low_carry) begin
      position[13:4] <= position[13:4] + 1'b1;
    end
  end

  // Mark delay line. Stage k holds the window state of k cycles ago, and the
  // whole line empties while training is off.
  always_ff @(posedge rck) begin
    if (!active) begin
      mark_valid <= '0;
      mark_first <= '0;
      mark_last <= '0;
    end else begin
      mark_valid <= {mark_valid[DELAY-1:1], 1'b1};
      mark_first <= {mark_first[DELAY-1:1], position == 14'd0};
      mark_last <= {mark_last[DELAY-1:1], at_last};
    end
  end

  // A window is at least MIN_WINDOW long, so the counter is still in the
  // window whose first sample leaves the delay line.
  always_ff @(posedge rck) begin
    if (mark_first[DELAY]) begin
      held_phase <= phase;
      held_bin <= phy_scan_bin;
    end
  end

  assign sample_push = mark_valid[DELAY] & ~rst;
  assign sample_first = mark_first[DELAY];
  assign sample_last = mark_last[DELAY];
  assign sample_phase = mark_first[DELAY] ? phase : held_phase;
  assign sample_bin = mark_first[DELAY] ? phy_scan_bin : held_bin;

endmodule
