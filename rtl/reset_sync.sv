// Reset synchronizer. The first two flops assert at once and release after
// two edges, so reset reaches the domain while its clock is stopped. Two plain
// flops follow, because synchronous logic must see assertion and release on
// a clock edge: an asynchronous assertion that reaches some flops of a
// pointer before an edge and others after it would corrupt crossing state.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_async,
  output logic rst
);

  logic release_meta;
  logic reset_hold;
  logic reset_meta;

  // The second stage holds the complement of the first, so that it takes
  // the first stage's output with no cell between them: the kit's flop with
  // an asynchronous clear has an inverted output alone.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      release_meta <= 1'b0;
      reset_hold <= 1'b1;
    end else begin
      release_meta <= 1'b1;
      reset_hold <= ~release_meta;
    end
  end

  assign rst_async = reset_hold;

  always_ff @(posedge clk) begin
    reset_meta <= reset_hold;
    rst <= reset_meta;
  end

endmodule
