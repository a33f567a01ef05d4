// Code output registers at the PHY pins. Entries of the code FIFO are applied
// as they arrive, and drained unapplied while the rck side is in reset.
module code_output
  import edc_pkg::*;
(
  input  logic                 rck,
  input  logic                 rst,
  input  logic                 clear,
  input  logic                 empty,
  input  logic [4:0]           entry_pin,
  input  logic [13:0]          entry_codes,
  output logic                 pop,
  output logic [CODE_BITS-1:0] phy_code
);

  logic apply;

  assign pop = ~empty & ~clear;
  assign apply = pop & ~rst;

  for (genvar pin = 0; pin < PINS; pin++) begin : g_pin
    always_ff @(posedge rck) begin
      if (clear) begin
        phy_code[14*pin +: 14] <= {RESET_CODE_LOWER, RESET_CODE_UPPER};
      end else if (apply && entry_pin == 5'(pin)) begin
        phy_code[14*pin +: 14] <= entry_codes;
      end
    end
  end

endmodule
