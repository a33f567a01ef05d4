// Two-flop synchronizer; both stages are kept side by side in the layout.
module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_meta;

  always_ff @(posedge clk) begin
    sync_meta <= d;
    q <= sync_meta;
  end

endmodule
