// Reset synchronizer. The first two flops assert at once and release after
// two edges, so reset reaches the domain while its clock is stopped. Two plain
// flops follow, because synchronous logic must see assertion and release on
// a clock edge: an asynchronous assertion that reaches some flops of a
// pointer before an edge and others after it would corrupt crossing state.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_async,
  output logic rst_port,
  output logic rst
);

  logic release_meta;
  logic release_sync;
  logic reset_meta;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      release_meta <= 1'b0;
      release_sync <= 1'b0;
    end else begin
      release_meta <= 1'b1;
      release_sync <= release_meta;
    end
  end

  assign rst_async = ~release_sync;

  always_ff @(posedge clk) begin
    reset_meta <= ~release_sync;
    rst <= reset_meta;
  end

  // The port's reset as one edge later sees it, asserted an edge before rst
  // and released an edge before it
  assign rst_port = reset_meta;

endmodule
