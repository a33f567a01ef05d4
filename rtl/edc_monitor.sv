module edc_monitor
  import edc_pkg::*;
(
  // clocks and resets
  input  logic                   clk_core,
  input  logic                   core_rst_n,
  input  logic                   cfg_rst_n,
  input  logic                   rck0,
  input  logic                   rck1,
  input  logic                   rck2,
  input  logic                   rck3,
  input  logic                   rck0_rst_n,
  input  logic                   rck1_rst_n,
  input  logic                   rck2_rst_n,
  input  logic                   rck3_rst_n,
  output logic                   cfg_phase,

  // PHY ports, one set per device, south edge
  input  logic                   phy0_tap_valid,
  input  logic                   phy0_tap_retry,
  input  logic [TAP_BITS-1:0]    phy0_tap_data,
  input  logic [15:0]            phy0_tap_edc,
  input  logic [SHADOW_BITS-1:0] phy0_tap_shadow,
  output logic [CODE_BITS-1:0]   phy0_code,
  output logic                   phy0_alt_valid,
  output logic [6:0]             phy0_alt_offset,
  output logic [4:0]             phy0_scan_bin,

  input  logic                   phy1_tap_valid,
  input  logic                   phy1_tap_retry,
  input  logic [TAP_BITS-1:0]    phy1_tap_data,
  input  logic [15:0]            phy1_tap_edc,
  input  logic [SHADOW_BITS-1:0] phy1_tap_shadow,
  output logic [CODE_BITS-1:0]   phy1_code,
  output logic                   phy1_alt_valid,
  output logic [6:0]             phy1_alt_offset,
  output logic [4:0]             phy1_scan_bin,

  input  logic                   phy2_tap_valid,
  input  logic                   phy2_tap_retry,
  input  logic [TAP_BITS-1:0]    phy2_tap_data,
  input  logic [15:0]            phy2_tap_edc,
  input  logic [SHADOW_BITS-1:0] phy2_tap_shadow,
  output logic [CODE_BITS-1:0]   phy2_code,
  output logic                   phy2_alt_valid,
  output logic [6:0]             phy2_alt_offset,
  output logic [4:0]             phy2_scan_bin,

  input  logic                   phy3_tap_valid,
  input  logic                   phy3_tap_retry,
  input  logic [TAP_BITS-1:0]    phy3_tap_data,
  input  logic [15:0]            phy3_tap_edc,
  input  logic [SHADOW_BITS-1:0] phy3_tap_shadow,
  output logic [CODE_BITS-1:0]   phy3_code,
  output logic                   phy3_alt_valid,
  output logic [6:0]             phy3_alt_offset,
  output logic [4:0]             phy3_scan_bin,

  // scheduler retry port, north edge
  output logic                   sched_retry_valid,
  input  logic                   sched_retry_ready,
  output logic [3:0]             sched_retry_device,
  output logic [31:0]            sched_retry_sequence,

  // AXI4-Lite, north edge
  input  logic [11:0]            s_axi_awaddr,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  output logic [1:0]             s_axi_bresp,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  input  logic [11:0]            s_axi_araddr,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,

  // scan
  input  logic                   scan_en,
  input  logic [35:0]            scan_in,
  output logic [35:0]            scan_out
);

endmodule
