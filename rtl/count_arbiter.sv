// Moves records from the four partition links into the histogram macros. The
// link registers run on the ungated clock, so a record is taken in while the
// histogram gate is still closed. Each device has its own small queue per
// macro, and a link moves its head into the queue of the record's macro in
// any cycle that the registered gate enable is on and that queue has room.
// Each macro takes the heads of its four device queues in turn.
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
  localparam int ENTRY_BITS = 24;

  // A partition sends each macro two records in a row and two more 16 cycles
  // later. With all four devices waiting, a macro serves a device once in 8
  // cycles, so the first pair has left by the time the second arrives.
  localparam int QUEUE_DEPTH = 2;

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
  logic [MACROS-1:0][DEVICES-1:0]        queue_full;
  logic [MACROS-1:0][DEVICES-1:0]        queue_waiting;
  logic [MACROS-1:0][DEVICES-1:0]        queue_take;
  logic [MACROS-1:0][DEVICES-1:0][ENTRY_BITS-1:0] queue_head;

  // link registers with skid
  for (genvar device = 0; device < DEVICES; device++) begin : g_link
    logic       accept;
    logic       main_free;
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
    assign link_entry[device] = {row_of(pin), link_data[device][21], link_data[device][20:18],
                                 link_data[device][17:16], link_data[device][15:0]};

    assign link_take[device] = link_valid[device] && clock_enable
                               && !queue_full[link_macro[device]][device];
  end

  // device queues
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    for (genvar device = 0; device < DEVICES; device++) begin : g_device
      logic                                    push;
      logic [QUEUE_DEPTH-1:0][ENTRY_BITS-1:0]  storage;
      logic                                    write_pointer;
      logic                                    read_pointer;
      logic [1:0]                              fill;

      assign push = link_take[device] && link_macro[device] == 3'(macro);

      always_ff @(posedge clk_hist) begin
        if (rst) begin
          write_pointer <= 1'b0;
          read_pointer <= 1'b0;
          fill <= 2'd0;
        end else begin
          if (push) begin
            write_pointer <= !write_pointer;
          end
          if (queue_take[macro][device]) begin
            read_pointer <= !read_pointer;
          end
          fill <= fill + 2'(push) - 2'(queue_take[macro][device]);
        end
      end

      always_ff @(posedge clk_hist) begin
        if (push) begin
          storage[write_pointer] <= link_entry[device];
        end
      end

      assign queue_full[macro][device] = fill == 2'(QUEUE_DEPTH);
      assign queue_waiting[macro][device] = fill != 2'd0;
      assign queue_head[macro][device] = storage[read_pointer];
    end
  end

  // macro turns
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_turn
    logic [1:0]            turn;
    logic [1:0]            winner;
    logic [ENTRY_BITS-1:0] entry;

    // The first waiting device from the turn on wins.
    always_comb begin
      winner = turn;
      for (int offset = DEVICES - 1; offset >= 0; offset--) begin
        if (queue_waiting[macro][2'(turn + 2'(offset))]) begin
          winner = 2'(turn + 2'(offset));
        end
      end
    end

    always_ff @(posedge clk_hist) begin
      if (rst) begin
        turn <= 2'd0;
      end else if (queue_pop[macro]) begin
        turn <= winner + 2'd1;
      end
    end

    assign queue_take[macro] = queue_pop[macro] ? DEVICES'(1) << winner : '0;
    assign entry = queue_head[macro][winner];
    assign queue_valid[macro] = |queue_waiting[macro];
    assign queue_address[macro] = {winner, entry[23:18]};
    assign queue_field[macro] = entry[17:16];
    assign queue_count[macro] = entry[15:0];
  end

  // Records offered by the partitions count too: this saves a cycle of gate
  // opening, which the first window at the shortest length cannot spare.
  assign records_waiting = |rec_valid || |link_valid || |queue_valid;

endmodule
