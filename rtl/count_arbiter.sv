// Moves records from the four partition links into one queue per histogram
// macro. The link registers run on the ungated clock, so a record is taken in
// while the histogram gate is still closed, and a move into a queue happens
// only while the registered gate enable is on. Each queue takes one record a
// cycle, and a device that wins a queue keeps its turn for one more record,
// so that partitions which start a window together settle into a staggered
// order instead of blocking each other on the same macro.
module count_arbiter
  import edc_pkg::*;
(
  input  logic                                   clk_core,
  input  logic                                   clk_hist,
  input  logic                                   rst,
  input  logic                                   clock_enable,

  // record links
  input  logic [DEVICES-1:0]                     rec_valid,
  input  logic [DEVICES-1:0][RECORD_BITS-1:0]    rec_data,
  output logic [DEVICES-1:0]                     rec_ready,

  // AXI histogram index
  input  logic [12:0]                            hist_index,
  output logic [2:0]                             axi_macro,
  output logic [7:0]                             axi_address,
  output logic [1:0]                             axi_field,

  // macro queues
  output logic [MACROS-1:0]                      queue_valid,
  output logic [MACROS-1:0][7:0]                 queue_address,
  output logic [MACROS-1:0][1:0]                 queue_field,
  output logic [MACROS-1:0][15:0]                queue_count,
  input  logic [MACROS-1:0]                      queue_pop,

  output logic                                   records_waiting
);

  localparam int LANE_SHIFT = $clog2(PINS_PER_LANE);
  localparam int QUEUE_DEPTH = 4;
  localparam int ENTRY_BITS = 26;

  function automatic logic [2:0] macro_of(input logic [4:0] pin);
    return 3'(pin >> LANE_SHIFT);
  endfunction

  // pin bits that the macro number leaves out
  function automatic logic [1:0] row_of(input logic [4:0] pin);
    return 2'((pin >> (LANE_SHIFT + 3) << LANE_SHIFT) | (pin & 5'(PINS_PER_LANE - 1)));
  endfunction

  // AXI index: device, pin, threshold, bin
  assign axi_macro = macro_of(hist_index[10:6]);
  assign axi_address = {hist_index[12:11], row_of(hist_index[10:6]), hist_index[5], hist_index[4:2]};
  assign axi_field = hist_index[1:0];

  logic [DEVICES-1:0]                    link_valid;
  logic [DEVICES-1:0][RECORD_BITS-1:0]   link_data;
  logic [DEVICES-1:0]                    skid_valid;
  logic [DEVICES-1:0][RECORD_BITS-1:0]   skid_data;
  logic [DEVICES-1:0]                    link_take;
  logic [DEVICES-1:0][2:0]               link_macro;
  logic [DEVICES-1:0][ENTRY_BITS-1:0]    link_entry;
  logic [MACROS-1:0][DEVICES-1:0]        grant;

  // link registers with skid
  for (genvar device = 0; device < DEVICES; device++) begin : g_link
    logic       accept;
    logic       main_free;
    logic       taken;
    logic [4:0] pin;

    assign accept = rec_valid[device] && rec_ready[device];
    assign main_free = !link_valid[device] || link_take[device];

    always_ff @(posedge clk_core) begin
      if (rst) begin
        link_valid[device] <= 1'b0;
        skid_valid[device] <= 1'b0;
        rec_ready[device] <= 1'b0;
      end else begin
        if (main_free) begin
          link_valid[device] <= skid_valid[device] || accept;
        end
        skid_valid[device] <= !main_free && (skid_valid[device] || accept);
        rec_ready[device] <= main_free || !(skid_valid[device] || accept);
      end
    end

    always_ff @(posedge clk_core) begin
      if (main_free) begin
        link_data[device] <= skid_valid[device] ? skid_data[device] : rec_data[device];
      end
      if (!skid_valid[device]) begin
        skid_data[device] <= rec_data[device];
      end
    end

    // record: pin [26:22], threshold [21], bin [20:16], count [15:0]
    assign pin = link_data[device][26:22];
    assign link_macro[device] = macro_of(pin);
    assign link_entry[device] = {2'(device), row_of(pin), link_data[device][21], link_data[device][20:18],
                                 link_data[device][17:16], link_data[device][15:0]};

    always_comb begin
      taken = 1'b0;
      for (int macro = 0; macro < MACROS; macro++) begin
        taken = taken || grant[macro][device];
      end
    end

    assign link_take[device] = taken;
  end

  // macro queues
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_queue
    logic [DEVICES-1:0]                      request;
    logic [1:0]                              turn;
    logic                                    turn_second;
    logic [1:0]                              winner;
    logic [DEVICES-1:0]                      macro_grant;
    logic                                    push;
    logic [ENTRY_BITS-1:0]                   push_entry;
    logic [QUEUE_DEPTH-1:0][ENTRY_BITS-1:0]  storage;
    logic [1:0]                              write_pointer;
    logic [1:0]                              read_pointer;
    logic [2:0]                              fill;
    logic                                    full;

    // A full queue still takes a record in the cycle that its macro pops one.
    assign full = fill == 3'(QUEUE_DEPTH) && !queue_pop[macro];

    always_comb begin
      for (int device = 0; device < DEVICES; device++) begin
        request[device] = link_valid[device] && link_macro[device] == 3'(macro) && !full;
      end
    end

    // The first requesting device from the turn on wins.
    always_comb begin
      winner = turn;
      for (int offset = DEVICES - 1; offset >= 0; offset--) begin
        if (request[2'(turn + 2'(offset))]) begin
          winner = 2'(turn + 2'(offset));
        end
      end
    end

    assign push = |request && clock_enable;
    assign macro_grant = push ? DEVICES'(1) << winner : '0;
    assign grant[macro] = macro_grant;

    always_comb begin
      push_entry = '0;
      for (int device = 0; device < DEVICES; device++) begin
        push_entry = push_entry | ({ENTRY_BITS{macro_grant[device]}} & link_entry[device]);
      end
    end

    // A winner keeps the turn for a second record, then passes it on.
    always_ff @(posedge clk_hist) begin
      if (rst) begin
        turn <= 2'd0;
        turn_second <= 1'b0;
      end else if (push) begin
        if (winner == turn && turn_second) begin
          turn <= winner + 2'd1;
          turn_second <= 1'b0;
        end else begin
          turn <= winner;
          turn_second <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk_hist) begin
      if (rst) begin
        write_pointer <= 2'd0;
        read_pointer <= 2'd0;
        fill <= 3'd0;
      end else begin
        if (push) begin
          write_pointer <= write_pointer + 2'd1;
        end
        if (queue_pop[macro]) begin
          read_pointer <= read_pointer + 2'd1;
        end
        fill <= fill + 3'(push) - 3'(queue_pop[macro]);
      end
    end

    always_ff @(posedge clk_hist) begin
      if (push) begin
        storage[write_pointer] <= push_entry;
      end
    end

    assign queue_valid[macro] = fill != 3'd0;
    assign {queue_address[macro], queue_field[macro], queue_count[macro]} = storage[read_pointer];
  end

  // Records offered by the partitions count too: this saves a cycle of gate
  // opening, which the first window at the shortest length cannot spare.
  assign records_waiting = |rec_valid || |link_valid || |queue_valid;

endmodule
