// Crossing initialization between rck and clk_core. The core side raises a
// command while its reset port is asserted and it sees the rck side's port in
// reset too. The rck side joins only while its own port is still in reset,
// then holds itself in reset, clears its crossing state and echoes. The core
// side clears on the echo, drops the command and waits for the echo to fall.
// A command that the rck side does not join is withdrawn when its flag falls.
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
  logic   core_window;
  logic   core_in_reset;
  logic   echo_seen;
  logic   rck_window;
  logic   rck_in_reset;
  logic   rck_in_window;
  logic   rck_window_seen;
  logic   command_seen;
  logic   joined;
  logic   joined_next;
  logic   echo;
  logic   clear_hold;

  // core side
  // Each window is the port's reset seen on the domain's own edges: it opens
  // with rst and closes when the synchronizer's second stage releases, two
  // edges ahead of rst. Deciding on the windows keeps resets that do not
  // overlap at the ports apart, because the far side's flag reaches us only
  // after our window has closed.
  assign core_window = core_rst_in & core_rst_async;

  // The command is raised from any state while both windows are open and no
  // echo is up, so that the state register resolves from any start value.
  always_comb begin
    if (core_window && rck_window_seen && !echo_seen) begin
      state_next = COMMAND;
    end else begin
      case (state)
        IDLE:    state_next = IDLE;
        COMMAND: state_next = echo_seen ? CLEAR : (rck_window_seen ? COMMAND : IDLE);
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

  // Non-scan flag for the retry cancel, set asynchronously so that the rck
  // side sees a core reset even while clk_core has not started.
  always_ff @(posedge clk_core or posedge core_rst_async) begin
    if (core_rst_async) begin
      core_in_reset <= 1'b1;
    end else begin
      core_in_reset <= core_rst;
    end
  end

  sync_2ff u_rck_in_window_sync (
    .clk(clk_core),
    .d(rck_in_window),
    .q(rck_window_seen)
  );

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
  assign rck_window = rck_rst_in & rck_rst_async;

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

  // A side that has left its window never joins, so an rck side that is
  // numbering words is never pulled back into reset. Once joined it stays
  // until the command falls, and clears for one edge more, because the
  // core's cleared pointers may still be on their way through the
  // synchronizers.
  assign joined_next = command_seen & (joined | rck_window);

  always_ff @(posedge rck) begin
    joined <= joined_next;
    clear_hold <= joined;
  end

  // The echo is held low while the rck reset port is asserted, so that the
  // core side never samples an unknown echo while rck is stopped. A joined
  // handshake therefore ends after that port is released.
  always_ff @(posedge rck or posedge rck_rst_async) begin
    if (rck_rst_async) begin
      echo <= 1'b0;
    end else begin
      echo <= joined;
    end
  end

  assign rck_clear = joined | clear_hold;
  assign rck_rst = rck_rst_in | rck_clear;

  // The window flag is set by the port at once, so that a core side in reset
  // commands, and waits, while rck has not started yet. It stays up from the
  // window into the handshake without a gap, so the core side never
  // withdraws a command that the rck side has joined.
  always_ff @(posedge rck or posedge rck_rst_async) begin
    if (rck_rst_async) begin
      rck_in_window <= 1'b1;
    end else begin
      rck_in_window <= rck_window | joined_next;
    end
  end

  // Non-scan flag for the status and the code resend, set asynchronously so
  // that the core side sees an rck reset even while rck is stopped
  always_ff @(posedge rck or posedge rck_rst_async) begin
    if (rck_rst_async) begin
      rck_in_reset <= 1'b1;
    end else begin
      rck_in_reset <= rck_rst;
    end
  end

endmodule
