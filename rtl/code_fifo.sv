// Code FIFO writer on the gated clk_core side. A pending bit per pin is set
// when a window closes on that pin, and all are set after a core reset and
// after a reset of the rck side alone. The lowest pending pin is sent next,
// with both of its codes as they are at that moment.
module code_fifo
  import edc_pkg::*;
#(
  parameter int PHASE_BITS = 1
) (
  input  logic                  clk_core,
  input  logic                  clk_gated,
  input  logic                  gate_open,
  input  logic                  rst,
  input  logic                  clear,
  input  logic                  rck_reset_seen,
  input  logic                  close,
  input  logic [PHASE_BITS-1:0] close_phase,
  input  logic [PINS-1:0][13:0] pin_codes,
  output logic                  resend_request,
  output logic                  work_pending,

  input  logic                  rck,
  input  logic                  rck_clear,
  input  logic                  pop,
  output logic                  empty,
  output logic [4:0]            entry_pin,
  output logic [13:0]           entry_codes
);

  logic             rck_reset_previous;
  logic [PINS-1:0]  pending;
  logic [PINS-1:0]  close_pins;
  logic [PINS-1:0]  sent_pins;
  logic [4:0]       push_pin;
  logic             push;
  logic             full;

  // Resend request, on the ungated clock so that the end of an rck reset is
  // caught while the gate is closed. It is taken at the next gated edge.
  always_ff @(posedge clk_core) begin
    rck_reset_previous <= rck_reset_seen;
    resend_request <= (rck_reset_previous & ~rck_reset_seen) | (resend_request & ~gate_open);
  end

  // pending pins
  always_comb begin
    close_pins = '0;
    for (int lane = 0; lane < TRACKING_LANES; lane++) begin
      close_pins[lane*PINS_PER_LANE + int'(close_phase)] = close;
    end
  end

  always_comb begin
    push_pin = '0;
    for (int pin = PINS - 1; pin >= 0; pin--) begin
      if (pending[pin]) begin
        push_pin = 5'(pin);
      end
    end
  end

  assign push = (|pending) & ~full & ~rst;
  assign sent_pins = push ? PINS'(1) << push_pin : '0;

  always_ff @(posedge clk_gated) begin
    if (rst || resend_request) begin
      pending <= '1;
    end else begin
      pending <= (pending & ~sent_pins) | close_pins;
    end
  end

  assign work_pending = |pending;

  gray_fifo #(
    .WIDTH(19),
    .DEPTH(8)
  ) u_fifo (
    .scan_en(1'b0),
    .wr_clk(clk_gated),
    .wr_sync_clk(clk_core),
    .wr_clear(clear),
    .wr_push(push),
    .wr_data({push_pin, pin_codes[push_pin]}),
    .wr_full(full),
    .rd_clk(rck),
    .rd_sync_clk(rck),
    .rd_clear(rck_clear),
    .rd_pop(pop),
    .rd_data({entry_pin, entry_codes}),
    .rd_empty(empty)
  );

endmodule
