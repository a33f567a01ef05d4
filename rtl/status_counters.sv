// Word and miss counts, kept in Gray code on rck and read on clk_core through
// synchronizers, with the drop flags of both sides.
module status_counters (
  input  logic        rck,
  input  logic        rck_clear,
  input  logic        word_valid,
  input  logic        word_miss,
  input  logic        hit_drop,
  input  logic        miss_drop,

  input  logic        clk_core,
  input  logic        rck_reset_seen,
  input  logic        record_drop,
  output logic [31:0] stat_words,
  output logic [31:0] stat_misses,
  output logic [2:0]  stat_flags
);

  logic [31:0] words_binary;
  logic [31:0] words_binary_next;
  logic [31:0] words_gray;
  logic [31:0] words_sync;
  logic [31:0] misses_binary;
  logic [31:0] misses_binary_next;
  logic [31:0] misses_gray;
  logic [31:0] misses_sync;
  logic [1:0]  drops_sync;
  logic        count_word;
  logic        count_miss;

  // rck counters
  // The events are registered first, so that the increments get a whole cycle.
  always_ff @(posedge rck) begin
    count_word <= word_valid;
    count_miss <= word_miss;
  end

  // Each bit toggles when all bits below it are set. Written out per bit, so
  // that the carries are built as trees rather than as one ripple chain.
  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      words_binary_next[bit_index] = words_binary[bit_index] ^ (&(words_binary | ~((32'd1 << bit_index) - 32'd1)));
      misses_binary_next[bit_index] = misses_binary[bit_index] ^ (&(misses_binary | ~((32'd1 << bit_index) - 32'd1)));
    end
  end

  always_ff @(posedge rck) begin
    if (rck_clear) begin
      words_binary <= '0;
      words_gray <= '0;
    end else if (count_word) begin
      words_binary <= words_binary_next;
      words_gray <= words_binary_next ^ (words_binary_next >> 1);
    end
  end

  always_ff @(posedge rck) begin
    if (rck_clear) begin
      misses_binary <= '0;
      misses_gray <= '0;
    end else if (count_miss) begin
      misses_binary <= misses_binary_next;
      misses_gray <= misses_binary_next ^ (misses_binary_next >> 1);
    end
  end

  // clk_core view
  sync_2ff #(.WIDTH(32)) u_words_sync (
    .clk(clk_core),
    .d(words_gray),
    .q(words_sync)
  );

  sync_2ff #(.WIDTH(32)) u_misses_sync (
    .clk(clk_core),
    .d(misses_gray),
    .q(misses_sync)
  );

  sync_2ff #(.WIDTH(2)) u_drops_sync (
    .clk(clk_core),
    .d({miss_drop, hit_drop}),
    .q(drops_sync)
  );

  always_ff @(posedge clk_core) begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      stat_words[bit_index] <= ^(words_sync >> bit_index);
      stat_misses[bit_index] <= ^(misses_sync >> bit_index);
    end
  end

  // The rck flags read 0 while that side is in reset, which also keeps them
  // known before rck has started.
  always_ff @(posedge clk_core) begin
    stat_flags <= {record_drop, drops_sync & ~{2{rck_reset_seen}}};
  end

endmodule
