// Tap registers at the PHY pins, with nothing in front of them.
module tap_capture
  import edc_pkg::*;
(
  input  logic                   rck,
  input  logic                   phy_tap_valid,
  input  logic                   phy_tap_retry,
  input  logic [TAP_BITS-1:0]    phy_tap_data,
  input  logic [15:0]            phy_tap_edc,
  input  logic [SHADOW_BITS-1:0] phy_tap_shadow,
  output logic                   tap_valid,
  output logic                   tap_retry,
  output logic [TAP_BITS-1:0]    tap_data,
  output logic [15:0]            tap_edc,
  output logic [SHADOW_BITS-1:0] tap_shadow
);

  always_ff @(posedge rck) begin
    tap_valid <= phy_tap_valid;
    tap_retry <= phy_tap_retry;
    tap_data <= phy_tap_data;
    tap_edc <= phy_tap_edc;
    tap_shadow <= phy_tap_shadow;
  end

endmodule
