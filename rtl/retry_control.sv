// Retry path of one device. Each miss is written with its word's sequence
// number into the miss FIFO, whose clk_core reader offers one request at a
// time on the retry link. Issued and accepted requests come back as Gray
// counts that cross into rck. phy_alt_valid is high while issued retries
// exceed returned ones, and a reset cancels the retries accepted before it by
// setting the returned count to the accepted count.
module retry_control
  import edc_pkg::*;
(
  input  logic       rck,
  input  logic       rck_rst,
  input  logic       rck_clear,
  input  logic       core_reset_seen,
  input  logic       word_miss,
  input  logic [7:0] word_sequence,
  input  logic       tap_valid,
  input  logic       tap_retry,
  input  logic [6:0] cfg_alt_offset,
  output logic       phy_alt_valid,
  output logic [6:0] phy_alt_offset,
  output logic       miss_drop,

  input  logic       clk_core,
  input  logic       core_rst,
  input  logic       core_clear,
  input  logic       core_drain,
  output logic       retry_valid,
  input  logic       retry_ready,
  output logic [7:0] retry_sequence,
  input  logic       retry_issued,
  input  logic       retry_accepted
);

  logic       miss_full;
  logic       miss_empty;
  logic       miss_pop;
  logic [7:0] miss_sequence;
  logic       advance;
  logic [7:0] issued_binary;
  logic [7:0] issued_binary_next;
  logic [7:0] issued_gray;
  logic [7:0] issued_gray_next;
  logic [7:0] issued_sync;
  logic [7:0] issued_previous;
  logic [7:0] returned;
  logic [7:0] returned_next;
  logic [7:0] returned_gray;
  logic [7:0] accepted_binary;
  logic [7:0] accepted_binary_next;
  logic [7:0] accepted_gray;
  logic [7:0] accepted_sync;
  logic [7:0] accepted;
  logic [2:0] cancel_hold;
  logic       outstanding;
  logic       cancel;

  gray_fifo #(
    .WIDTH(8),
    .DEPTH(MISS_FIFO_DEPTH)
  ) u_miss_fifo (
    .scan_en(1'b0),
    .wr_clk(rck),
    .wr_sync_clk(rck),
    .wr_clear(rck_clear),
    .wr_push(word_miss),
    .wr_data(word_sequence),
    .wr_full(miss_full),
    .rd_clk(clk_core),
    .rd_sync_clk(clk_core),
    .rd_clear(core_clear),
    .rd_pop(miss_pop),
    .rd_data(miss_sequence),
    .rd_empty(miss_empty)
  );

  // drop flag
  always_ff @(posedge rck) begin
    if (rck_rst) begin
      miss_drop <= 1'b0;
    end else if (word_miss && miss_full) begin
      miss_drop <= 1'b1;
    end
  end

  // Retry link register. It advances on retry_ready at the port, because a
  // registered ready could not tell whether the request was taken at this edge.
  assign advance = ~retry_valid | retry_ready;
  assign miss_pop = core_drain | (~core_rst & advance);

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      retry_valid <= 1'b0;
    end else if (advance) begin
      retry_valid <= ~miss_empty;
    end
  end

  always_ff @(posedge clk_core) begin
    if (advance && !miss_empty) begin
      retry_sequence <= miss_sequence;
    end
  end

  // Issue count. Its register is the input register of retry_issued, which
  // only selects between the held and the next value.
  assign issued_binary_next = issued_binary + 1'b1;
  assign issued_gray_next = issued_binary_next ^ (issued_binary_next >> 1);

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      issued_binary <= '0;
      issued_gray <= '0;
    end else if (retry_issued) begin
      issued_binary <= issued_binary_next;
      issued_gray <= issued_gray_next;
    end
  end

  sync_2ff #(.WIDTH(8)) u_issued_sync (
    .clk(rck),
    .d(issued_gray),
    .q(issued_sync)
  );

  // Accept count. A core reset discards the requests that the scheduler has
  // not accepted, so the count then steps up to the issue count, one Gray
  // step a cycle.
  assign accepted_binary_next = accepted_binary + 1'b1;

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      accepted_binary <= '0;
      accepted_gray <= '0;
    end else if (retry_accepted || (core_rst && accepted_binary != issued_binary)) begin
      accepted_binary <= accepted_binary_next;
      accepted_gray <= accepted_binary_next ^ (accepted_binary_next >> 1);
    end
  end

  sync_2ff #(.WIDTH(8)) u_accepted_sync (
    .clk(rck),
    .d(accepted_gray),
    .q(accepted_sync)
  );

  // Returned retries and the alternate code. The returned count is also kept
  // in Gray code, so that outstanding retries are found without converting
  // the issue count.
  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      accepted[bit_index] = ^(accepted_sync >> bit_index);
    end
  end

  // The cancel lasts four edges past the rck reset, so that an acceptance
  // made before rckN_rst_n rose has crossed and is counted as cancelled.
  always_ff @(posedge rck) begin
    if (rck_rst) begin
      cancel_hold <= 3'd4;
    end else if (cancel_hold != 3'd0) begin
      cancel_hold <= cancel_hold - 3'd1;
    end
  end

  assign outstanding = issued_sync != returned_gray;
  assign cancel = rck_rst | (cancel_hold != 3'd0) | core_reset_seen;
  assign returned_next = returned + 1'b1;

  always_ff @(posedge rck) begin
    if (cancel) begin
      returned <= accepted;
      returned_gray <= accepted_sync;
    end else if (tap_valid && tap_retry && outstanding) begin
      returned <= returned_next;
      returned_gray <= returned_next ^ (returned_next >> 1);
    end
  end

  always_ff @(posedge rck) begin
    phy_alt_valid <= outstanding & ~cancel;
    issued_previous <= issued_sync;
  end

  // cfg_alt_offset is the rck side's copy of ALT_OFFSET
  always_ff @(posedge rck) begin
    if (rck_rst || issued_sync != issued_previous) begin
      phy_alt_offset <= cfg_alt_offset;
    end
  end

endmodule
