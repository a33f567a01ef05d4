module edc_channel
  import edc_pkg::*;
(
  // clocks and resets
  input  logic                   clk_core,
  input  logic                   core_rst_n,
  input  logic                   rck,
  input  logic                   rck_rst_n,

  // PHY, south edge
  input  logic                   phy_tap_valid,
  input  logic                   phy_tap_retry,
  input  logic [TAP_BITS-1:0]    phy_tap_data,
  input  logic [15:0]            phy_tap_edc,
  input  logic [SHADOW_BITS-1:0] phy_tap_shadow,
  output logic [CODE_BITS-1:0]   phy_code,
  output logic                   phy_alt_valid,
  output logic [6:0]             phy_alt_offset,
  output logic [4:0]             phy_scan_bin,

  // records to the histogram
  output logic                   rec_valid,
  input  logic                   rec_ready,
  output logic [RECORD_BITS-1:0] rec_data,

  // retry link
  output logic                   retry_valid,
  input  logic                   retry_ready,
  output logic [7:0]             retry_sequence,
  input  logic                   retry_issued,

  // configuration and status
  input  logic                   track_enable,
  input  logic [15:0]            cfg_window_length,
  input  logic [15:0]            cfg_hit_limit,
  input  logic [6:0]             cfg_alt_offset,
  output logic [31:0]            stat_words,
  output logic [31:0]            stat_misses,
  output logic [2:0]             stat_flags,

  // scan
  input  logic                   scan_en,
  input  logic [7:0]             scan_in,
  output logic [7:0]             scan_out
);

endmodule
