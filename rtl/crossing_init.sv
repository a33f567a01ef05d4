// Crossing initialization between rck and clk_core. While in reset, the core
// side raises a command when it sees the rck side in reset too. The rck side
// then holds itself in reset, clears its crossing state and echoes; the core
// side clears its own crossing state, drops the command and leaves reset when
// the echo has fallen.
module crossing_init (
  input  logic clk_core,
  input  logic core_rst_async,
  input  logic core_rst_in,
  output logic core_rst,
  output logic core_clear,
  output logic core_drain,
  output logic rck_reset_seen,

  input  logic rck,
  input  logic rck_rst_async,
  input  logic rck_rst_in,
  output logic rck_rst,
  output logic rck_clear,
  output logic core_reset_seen
);

  typedef enum logic [1:0] {
    IDLE    = 2'b00,
    COMMAND = 2'b01,
    CLEAR   = 2'b11,
    RELEASE = 2'b10
  } state_t;

  state_t state;
  state_t state_next;
  logic   core_in_reset;
  logic   echo_seen;
  logic   rck_in_reset;
  logic   command_seen;
  logic   echo;
  logic   clear_hold;

  // core side
  // The command is raised from any state while both sides are in reset and no
  // echo is up, so that the state register resolves from any start value.
  always_comb begin
    if (core_rst_in && rck_reset_seen && !echo_seen) begin
      state_next = COMMAND;
    end else begin
      case (state)
        IDLE:    state_next = IDLE;
        COMMAND: state_next = echo_seen ? CLEAR : COMMAND;
        CLEAR:   state_next = RELEASE;
        RELEASE: state_next = echo_seen ? RELEASE : IDLE;
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    state <= state_next;
  end

  assign core_rst = core_rst_in | (state != IDLE);
  assign core_clear = state == CLEAR;
  assign core_drain = core_rst & ~state[1];

  // Non-scan flag, set asynchronously so that the rck side sees it even while
  // clk_core has not started.
  always_ff @(posedge clk_core or posedge core_rst_async) begin
    if (core_rst_async) begin
      core_in_reset <= 1'b1;
    end else begin
      core_in_reset <= core_rst;
    end
  end

  sync_2ff u_rck_in_reset_sync (
    .clk(clk_core),
    .d(rck_in_reset),
    .q(rck_reset_seen)
  );

  sync_2ff u_echo_sync (
    .clk(clk_core),
    .d(echo),
    .q(echo_seen)
  );

  // rck side
  sync_2ff u_command_sync (
    .clk(rck),
    .d(state[0]),
    .q(command_seen)
  );

  sync_2ff u_core_in_reset_sync (
    .clk(rck),
    .d(core_in_reset),
    .q(core_reset_seen)
  );

  // The echo is cleared while the rck reset port is asserted, so that the core
  // side never samples an unknown echo while rck is stopped. The handshake then
  // completes after that port is released.
  always_ff @(posedge rck or posedge rck_rst_async) begin
    if (rck_rst_async) begin
      echo <= 1'b0;
    end else begin
      echo <= command_seen;
    end
  end

  // A new rck reset clears the echo at once, which would end the clear on
  // the same edge as the command. The core's cleared write pointer can then
  // still be on its way through the synchronizer, so the clear is held for
  // one more edge by a flop that the reset does not touch.
  always_ff @(posedge rck) begin
    clear_hold <= command_seen;
  end

  assign rck_clear = command_seen | echo | clear_hold;
  assign rck_rst = rck_rst_in | rck_clear;

  // The flag follows the reset port only, not the handshake, so that a
  // finished handshake does not start another one.
  always_ff @(posedge rck or posedge rck_rst_async) begin
    if (rck_rst_async) begin
      rck_in_reset <= 1'b1;
    end else begin
      rck_in_reset <= rck_rst_in;
    end
  end

endmodule
