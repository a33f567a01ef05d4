// Rising edges of a clock gate cell's output, counted in the bench under the
// gate's instance path, which the RTL, flattened and gate-level views share
module clock_gate_watch (input wire gated);

  int slot = -1;

  function automatic bit path_has(string path, string part);
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  initial begin
    string path;
    path = $sformatf("%m");
    if (path_has(path, "u_hist_gate"))
      slot = 4;
    else if (path_has(path, "u_core_gate"))
      for (int d = 0; d < 4; d++)
        if (path_has(path, $sformatf("u_channel%0d", d)))
          slot = d;
    if (slot >= 0)
      edc_monitor_tb.gate_found[slot] = 1;
  end

  always @(posedge gated)
    if (slot >= 0)
      edc_monitor_tb.gate_edges[slot]++;

endmodule

bind ICGx1_ASAP7_75t_R clock_gate_watch u_gate_watch (.gated(GCLK));
