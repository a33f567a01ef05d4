// Shadow hits of one sample per pin, upper and lower eye, zero without a word.
module hit_reduce
  import edc_pkg::*;
(
  input  logic                   tap_valid,
  input  logic [SHADOW_BITS-1:0] tap_shadow,
  output logic [6*PINS-1:0]      hit_counts
);

  for (genvar pin = 0; pin < PINS; pin++) begin : g_pin
    logic [2:0] upper;
    logic [2:0] lower;

    assign upper = 3'(tap_shadow[8*pin+0]) + 3'(tap_shadow[8*pin+1])
                 + 3'(tap_shadow[8*pin+2]) + 3'(tap_shadow[8*pin+3]);
    assign lower = 3'(tap_shadow[8*pin+4]) + 3'(tap_shadow[8*pin+5])
                 + 3'(tap_shadow[8*pin+6]) + 3'(tap_shadow[8*pin+7]);
    assign hit_counts[6*pin +: 6] = tap_valid ? {lower, upper} : 6'd0;
  end

endmodule
