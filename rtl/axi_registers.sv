// AXI4-Lite register block on clk_cfg. Address and data of a write are taken
// together or one after the other, and the write takes effect when both are
// in. A HIST_DATA read snapshots and increments HIST_INDEX and then raises a
// level request to the core, whose acknowledge returns the count. The request
// is raised only while the core side shows neither a request in service nor
// an acknowledge, so a reset of either side alone cannot pair a request with
// the answer to an earlier one.
module axi_registers
  import edc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  // AXI4-Lite slave. Byte offsets and the upper data half are not used.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]               s_axi_awaddr,
  input  logic                      s_axi_awvalid,
  output logic                      s_axi_awready,
  input  logic [31:0]               s_axi_wdata,
  input  logic [3:0]                s_axi_wstrb,
  input  logic                      s_axi_wvalid,
  output logic                      s_axi_wready,
  output logic [1:0]                s_axi_bresp,
  output logic                      s_axi_bvalid,
  input  logic                      s_axi_bready,
  input  logic [11:0]               s_axi_araddr,
  input  logic                      s_axi_arvalid,
  output logic                      s_axi_arready,
  output logic [31:0]               s_axi_rdata,
  output logic [1:0]                s_axi_rresp,
  output logic                      s_axi_rvalid,
  input  logic                      s_axi_rready,
  // verilator lint_on UNUSEDSIGNAL

  // configuration
  output logic                      track_enable,
  output logic [15:0]               window_length,
  output logic [15:0]               hit_limit,
  output logic [6:0]                alt_offset,

  // histogram access, to the core
  output logic                      hist_request,
  output logic [12:0]               hist_address,
  input  logic                      hist_ack,
  input  logic                      hist_core_busy,
  input  logic [15:0]               hist_read_data,
  output logic                      clear_request,
  input  logic                      clear_ack,
  input  logic                      hist_busy,

  // status
  input  logic [DEVICES-1:0]        hit_drop,
  input  logic [DEVICES-1:0]        miss_drop,
  input  logic [DEVICES-1:0]        record_drop,
  input  logic                      retry_stall,
  input  logic [DEVICES-1:0][31:0]  stat_words,
  input  logic [DEVICES-1:0][31:0]  stat_misses
);

  localparam logic [31:0] ID_VALUE = 32'h4544434d;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // word numbers
  localparam logic [3:0] WORD_ID = 4'h0;
  localparam logic [3:0] WORD_CONTROL = 4'h1;
  localparam logic [3:0] WORD_STATUS = 4'h2;
  localparam logic [3:0] WORD_WINDOW = 4'h3;
  localparam logic [3:0] WORD_HIT_LIMIT = 4'h4;
  localparam logic [3:0] WORD_ALT_OFFSET = 4'h5;
  localparam logic [3:0] WORD_HIST_INDEX = 4'h6;
  localparam logic [3:0] WORD_HIST_DATA = 4'h7;

  logic [12:0] hist_index;
  logic        clear_pending;

  // write channel
  logic        address_held;
  logic [11:2] held_address;
  logic        data_held;
  logic [15:0] held_data;
  logic [1:0]  held_strobe;
  logic        address_accept;
  logic        data_accept;
  logic        write_fire;
  logic [11:2] write_address;
  logic [15:0] write_data;
  logic [1:0]  write_strobe;
  logic        write_in_map;
  logic [3:0]  write_word;
  logic        write_read_only;
  logic        clear_command;
  logic        index_write;

  assign s_axi_awready = !address_held && !s_axi_bvalid && !rst;
  assign s_axi_wready = !data_held && !s_axi_bvalid && !rst;
  assign address_accept = s_axi_awvalid && s_axi_awready;
  assign data_accept = s_axi_wvalid && s_axi_wready;
  assign write_fire = (address_held || address_accept) && (data_held || data_accept);

  assign write_address = address_held ? held_address : s_axi_awaddr[11:2];
  assign write_data = data_held ? held_data : s_axi_wdata[15:0];
  assign write_strobe = data_held ? held_strobe : s_axi_wstrb[1:0];
  assign write_in_map = write_address[11:6] == 6'd0;
  assign write_word = write_address[5:2];
  // ID, STATUS, HIST_DATA and the statistics words 8 to 15 are read-only:
  // a write to them changes nothing and answers SLVERR.
  assign write_read_only = write_word == WORD_ID || write_word == WORD_STATUS ||
                           write_word == WORD_HIST_DATA || write_word[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      address_held <= !write_fire && (address_held || address_accept);
      data_held <= !write_fire && (data_held || data_accept);
      s_axi_bvalid <= write_fire || (s_axi_bvalid && !s_axi_bready);
    end
  end

  always_ff @(posedge clk) begin
    if (address_accept) begin
      held_address <= s_axi_awaddr[11:2];
    end
    if (data_accept) begin
      held_data <= s_axi_wdata[15:0];
      held_strobe <= s_axi_wstrb[1:0];
    end
    if (write_fire) begin
      s_axi_bresp <= write_in_map && !write_read_only ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // register writes
  assign clear_command = write_fire && write_in_map && write_word == WORD_CONTROL && write_strobe[0] && write_data[1];
  assign index_write = write_fire && write_in_map && write_word == WORD_HIST_INDEX;

  always_ff @(posedge clk) begin
    if (rst) begin
      track_enable <= 1'b0;
      window_length <= 16'(MIN_WINDOW);
      hit_limit <= 16'd8;
      alt_offset <= 7'd0;
    end else if (write_fire && write_in_map) begin
      if (write_word == WORD_CONTROL && write_strobe[0]) begin
        track_enable <= write_data[0];
      end
      if (write_word == WORD_WINDOW) begin
        if (write_strobe[0]) begin
          window_length[7:0] <= write_data[7:0];
        end
        if (write_strobe[1]) begin
          window_length[15:8] <= write_data[15:8];
        end
      end
      if (write_word == WORD_HIT_LIMIT) begin
        if (write_strobe[0]) begin
          hit_limit[7:0] <= write_data[7:0];
        end
        if (write_strobe[1]) begin
          hit_limit[15:8] <= write_data[15:8];
        end
      end
      if (write_word == WORD_ALT_OFFSET && write_strobe[0]) begin
        alt_offset <= write_data[6:0];
      end
    end
  end

  // read channel
  logic        read_busy;
  logic        read_accept;
  logic        read_in_map;
  logic [3:0]  read_word;
  logic        hist_read;
  logic        hist_wait;
  logic        hist_complete;
  logic [31:0] read_value;

  assign s_axi_arready = !read_busy && !rst;
  assign read_accept = s_axi_arvalid && s_axi_arready;
  assign read_in_map = s_axi_araddr[11:6] == 6'd0;
  assign read_word = s_axi_araddr[5:2];
  assign hist_read = read_accept && read_in_map && read_word == WORD_HIST_DATA;
  assign hist_complete = hist_request && hist_ack;

  always_comb begin
    case (read_word)
      WORD_ID: read_value = ID_VALUE;
      WORD_CONTROL: read_value = {31'd0, track_enable};
      WORD_STATUS: read_value = {14'd0, retry_stall, hist_busy || clear_pending || clear_request, 4'd0, record_drop, miss_drop, hit_drop};
      WORD_WINDOW: read_value = {16'd0, window_length};
      WORD_HIT_LIMIT: read_value = {16'd0, hit_limit};
      WORD_ALT_OFFSET: read_value = {25'd0, alt_offset};
      WORD_HIST_INDEX: read_value = {19'd0, hist_index};
      default: read_value = read_word[0] ? stat_misses[read_word[2:1]] : stat_words[read_word[2:1]];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_busy <= 1'b0;
      s_axi_rvalid <= 1'b0;
      hist_wait <= 1'b0;
      hist_request <= 1'b0;
    end else begin
      read_busy <= read_accept || (read_busy && !(s_axi_rvalid && s_axi_rready));
      s_axi_rvalid <= (read_accept && !hist_read) || hist_complete || (s_axi_rvalid && !s_axi_rready);
      hist_wait <= hist_read || (hist_wait && !hist_complete);
      hist_request <= hist_wait && !hist_complete && (hist_request || !hist_core_busy);
    end
  end

  always_ff @(posedge clk) begin
    if (hist_complete) begin
      s_axi_rdata <= {16'd0, hist_read_data};
      s_axi_rresp <= RESP_OKAY;
    end else if (read_accept) begin
      s_axi_rdata <= read_value;
      s_axi_rresp <= read_in_map ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // HIST_INDEX: a write wins over the increment of a read in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      hist_index <= 13'd0;
    end else if (index_write) begin
      if (write_strobe[0]) begin
        hist_index[7:0] <= write_data[7:0];
      end
      if (write_strobe[1]) begin
        hist_index[12:8] <= write_data[12:8];
      end
    end else if (hist_read) begin
      hist_index <= hist_index + 13'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (hist_read) begin
      hist_address <= hist_index;
    end
  end

  // clear handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_pending <= 1'b0;
      clear_request <= 1'b0;
    end else begin
      clear_pending <= clear_command || (clear_pending && (clear_request || clear_ack));
      clear_request <= (clear_request && !clear_ack) || (clear_pending && !clear_request && !clear_ack);
    end
  end

endmodule
