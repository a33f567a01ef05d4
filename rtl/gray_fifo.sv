// Gray-pointer FIFO between two clocks. Each side keeps a binary pointer for
// the memory address and a Gray copy that the other side synchronizes, so a
// pointer seen across the crossing is always its old or its new value. The
// synchronizers have clocks of their own, so that they can sit on the ungated
// branch while the pointer logic of the same side is behind a clock gate.
// With GATE_ENTRIES each entry has a clock gate that passes only its writes.
module gray_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  parameter bit GATE_ENTRIES = 1'b0
) (
  input  logic             scan_en,

  input  logic             wr_clk,
  input  logic             wr_sync_clk,
  input  logic             wr_clear,
  input  logic             wr_push,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_sync_clk,
  input  logic             rd_clear,
  input  logic             rd_pop,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int PTR_BITS = ADDR_BITS + 1;

  logic [WIDTH-1:0]    memory [DEPTH];
  logic [PTR_BITS-1:0] wr_binary;
  logic [PTR_BITS-1:0] wr_binary_next;
  logic [PTR_BITS-1:0] wr_gray;
  logic [PTR_BITS-1:0] wr_gray_sync;
  logic [PTR_BITS-1:0] rd_binary;
  logic [PTR_BITS-1:0] rd_binary_next;
  logic [PTR_BITS-1:0] rd_gray;
  logic [PTR_BITS-1:0] rd_gray_sync;
  logic                wr_accept;
  logic                rd_accept;

  // write side
  assign wr_full = wr_gray == {~rd_gray_sync[PTR_BITS-1:PTR_BITS-2], rd_gray_sync[PTR_BITS-3:0]};
  assign wr_accept = wr_push & ~wr_full;
  assign wr_binary_next = wr_binary + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (wr_accept) begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  if (GATE_ENTRIES) begin : g_gated
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
      logic entry_write;
      logic entry_clk;

      assign entry_write = wr_accept && wr_binary[ADDR_BITS-1:0] == ADDR_BITS'(entry);

      clock_gate u_gate (
        .clk(wr_clk),
        .enable(entry_write),
        .scan_en(scan_en),
        .gclk(entry_clk)
      );

      // A register of its own per entry, so that the storage is not read
      // as a memory with eight write clocks
      logic [WIDTH-1:0] word;

      always_ff @(posedge entry_clk) begin
        word <= wr_data;
      end

      assign memory[entry] = word;
    end
  end else begin : g_plain
    always_ff @(posedge wr_clk) begin
      if (wr_accept) begin
        memory[wr_binary[ADDR_BITS-1:0]] <= wr_data;
      end
    end
  end

  sync_2ff #(.WIDTH(PTR_BITS)) u_rd_gray_sync (
    .clk(wr_sync_clk),
    .d(rd_gray),
    .q(rd_gray_sync)
  );

  // read side
  assign rd_empty = rd_gray == wr_gray_sync;
  assign rd_accept = rd_pop & ~rd_empty;
  assign rd_binary_next = rd_binary + 1'b1;
  assign rd_data = memory[rd_binary[ADDR_BITS-1:0]];

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (rd_accept) begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  sync_2ff #(.WIDTH(PTR_BITS)) u_wr_gray_sync (
    .clk(rd_sync_clk),
    .d(wr_gray),
    .q(wr_gray_sync)
  );

endmodule
