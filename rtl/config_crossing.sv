// Configuration words toward rck. The core side holds a copy of its word and
// toggles a request whenever the word differs from the copy and the previous
// transfer has been acknowledged; the rck side takes the copy after it sees
// the request through a synchronizer, so the copy has been stable for two
// rck edges by then. The crossing initialization clears both toggles.
module config_crossing #(
  parameter int WIDTH = 1
) (
  input  logic             clk_core,
  input  logic             core_clear,
  input  logic [WIDTH-1:0] core_word,

  input  logic             rck,
  input  logic             rck_clear,
  output logic [WIDTH-1:0] rck_word
);

  logic             request;
  logic             request_seen;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic [WIDTH-1:0] held;

  // core side
  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      request <= 1'b0;
      held <= '0;
    end else if (request == acknowledge_seen && held != core_word) begin
      request <= ~request;
      held <= core_word;
    end
  end

  sync_2ff u_request_sync (
    .clk(rck),
    .d(request),
    .q(request_seen)
  );

  // rck side
  always_ff @(posedge rck) begin
    if (rck_clear) begin
      acknowledge <= 1'b0;
      rck_word <= '0;
    end else if (request_seen != acknowledge) begin
      acknowledge <= request_seen;
      rck_word <= held;
    end
  end

  sync_2ff u_acknowledge_sync (
    .clk(clk_core),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

endmodule
