// Clock gates of the top. The clk_cfg divider is a gate on clk_core whose
// enable toggles every core cycle. It belongs to the AXI domain, so it is held
// open by the clk_core copy of the cfg reset and runs on through a core reset.
// The histogram gate feeds the macros, the banks and the arbiter queues. Its
// enable is decoded ahead of the register beside the gate, because the gate
// sits early on the trunk.
module clock_control (
  input  logic clk_core,
  input  logic scan_en,
  input  logic cfg_rst,
  input  logic core_rst,

  // histogram activity
  input  logic records_waiting,
  input  logic access_pending,
  input  logic sweep_busy,
  input  logic slot_active,

  output logic clk_cfg,
  output logic cfg_phase,
  output logic clk_hist,
  output logic hist_clock_enable
);

  logic divider_enable;

  // clk_cfg divider
  always_ff @(posedge clk_core) begin
    divider_enable <= cfg_rst || !divider_enable;
    cfg_phase <= cfg_rst || !divider_enable;
  end

  clock_gate u_cfg_gate (
    .clk(clk_core),
    .enable(divider_enable),
    .scan_en(scan_en),
    .gclk(clk_cfg)
  );

  // histogram gate
  always_ff @(posedge clk_core) begin
    hist_clock_enable <= core_rst || records_waiting || access_pending || sweep_busy || slot_active;
  end

  clock_gate u_hist_gate (
    .clk(clk_core),
    .enable(hist_clock_enable),
    .scan_en(scan_en),
    .gclk(clk_hist)
  );

endmodule
