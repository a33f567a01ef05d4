// CRC-16 check of one tap word per rck cycle. Stage A reduces each pin's 32
// bits to its share of the syndrome, the linear contribution of those bits to
// (sum d[i] x^i) x^16 mod g. Stage B adds the pins of each group of eight and
// stage C adds the groups and compares the sum with the word's EDC bits, which
// travel alongside. A word registered while the rck side is in reset is not
// checked, counted or numbered.
module crc_check
  import edc_pkg::*;
(
  input  logic                rck,
  input  logic                rst,
  input  logic                tap_valid,
  input  logic [TAP_BITS-1:0] tap_data,
  input  logic [15:0]         tap_edc,
  output logic                word_valid,
  output logic                word_miss,
  output logic [7:0]          word_sequence
);

  localparam int GROUP_PINS = 8;
  localparam int GROUPS = PINS / GROUP_PINS;

  // Syndrome masks of one pin: bit k of mask j is set when data bit 32 pin + k
  // contributes to syndrome bit j. The column of data bit i is x^(i + 16) mod g.
  function automatic logic [15:0][31:0] pin_masks(int pin);
    logic [15:0] column;
    logic [15:0][31:0] masks;
    column = CRC_POLY;
    for (int step = 0; step < 32 * pin; step++) begin
      column = {column[14:0], 1'b0} ^ (column[15] ? CRC_POLY : 16'h0000);
    end
    masks = '0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      for (int syndrome_bit = 0; syndrome_bit < 16; syndrome_bit++) begin
        masks[syndrome_bit][bit_index] = column[syndrome_bit];
      end
      column = {column[14:0], 1'b0} ^ (column[15] ? CRC_POLY : 16'h0000);
    end
    return masks;
  endfunction

  logic [PINS-1:0][15:0]   syndrome_pin;
  logic [GROUPS-1:0][15:0] syndrome_group;
  logic [15:0]             syndrome_word;
  logic [15:0]             edc_a;
  logic [15:0]             edc_b;
  logic                    valid_a;
  logic                    valid_b;

  // stage A
  for (genvar pin = 0; pin < PINS; pin++) begin : g_pin
    localparam logic [15:0][31:0] MASKS = pin_masks(pin);
    for (genvar syndrome_bit = 0; syndrome_bit < 16; syndrome_bit++) begin : g_bit
      always_ff @(posedge rck) begin
        syndrome_pin[pin][syndrome_bit] <= ^(tap_data[32*pin +: 32] & MASKS[syndrome_bit]);
      end
    end
  end

  always_ff @(posedge rck) begin
    edc_a <= tap_edc;
    valid_a <= tap_valid & ~rst;
  end

  // stage B
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    always_ff @(posedge rck) begin
      syndrome_group[group] <= syndrome_pin[GROUP_PINS*group+0] ^ syndrome_pin[GROUP_PINS*group+1]
                             ^ syndrome_pin[GROUP_PINS*group+2] ^ syndrome_pin[GROUP_PINS*group+3]
                             ^ syndrome_pin[GROUP_PINS*group+4] ^ syndrome_pin[GROUP_PINS*group+5]
                             ^ syndrome_pin[GROUP_PINS*group+6] ^ syndrome_pin[GROUP_PINS*group+7];
    end
  end

  always_ff @(posedge rck) begin
    edc_b <= edc_a;
    valid_b <= valid_a & ~rst;
  end

  // stage C, registered by the miss FIFO and the counters
  always_comb begin
    syndrome_word = '0;
    for (int group = 0; group < GROUPS; group++) begin
      syndrome_word = syndrome_word ^ syndrome_group[group];
    end
  end

  assign word_valid = valid_b & ~rst;
  assign word_miss = word_valid & (syndrome_word != edc_b);

  // sequence number of the word in stage C
  always_ff @(posedge rck) begin
    if (rst) begin
      word_sequence <= '0;
    end else if (word_valid) begin
      word_sequence <= word_sequence + 1'b1;
    end
  end

endmodule
