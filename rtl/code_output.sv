// Code output registers at the PHY pins. Entries of the code FIFO are applied
// as they arrive, and drained unapplied while the rck side is in reset.
module code_output
  import edc_pkg::*;
(
  input  logic                 scan_en,
  input  logic                 rck,
  input  logic                 rst,
  input  logic                 clear,
  input  logic                 empty,
  input  logic [4:0]           entry_pin,
  input  logic [13:0]          entry_codes,
  output logic                 pop,
  output logic [CODE_BITS-1:0] phy_code
);

  logic        apply;
  logic [13:0] load_codes;

  assign pop = ~empty & ~clear;
  assign apply = pop & ~rst;
  assign load_codes = clear ? {RESET_CODE_LOWER, RESET_CODE_UPPER} : entry_codes;

  // A clock gate per pin, since a pin's codes load a few times per window
  for (genvar pin = 0; pin < PINS; pin++) begin : g_pin
    logic pin_load;
    logic pin_clk;

    assign pin_load = clear || (apply && entry_pin == 5'(pin));

    clock_gate u_gate (
      .clk(rck),
      .enable(pin_load),
      .scan_en(scan_en),
      .gclk(pin_clk)
    );

    always_ff @(posedge pin_clk) begin
      phy_code[14*pin +: 14] <= load_codes;
    end
  end

endmodule
