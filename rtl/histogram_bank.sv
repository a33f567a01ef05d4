// Read-modify-write controller of one histogram macro. Every access takes a
// slot of two cycles: the word is read in the first and, for a record, written
// back in the second with the count added to one 16-bit field, saturating at
// 65,535. Queued records win a free slot, then AXI reads, and the clear sweep
// writes zero into the slots that are left, one word a slot from address 0.
// Records come first because at the shortest window they need 84% of the
// slots, and a stream of reads would otherwise back them up into the lanes.
module histogram_bank (
  input  logic        clk,
  input  logic        rst,

  // record queue
  input  logic        record_valid,
  input  logic [7:0]  record_address,
  input  logic [1:0]  record_field,
  input  logic [15:0] record_count,
  output logic        record_pop,

  // AXI read
  input  logic        axi_request,
  input  logic [7:0]  axi_address,
  input  logic [1:0]  axi_field,
  output logic        axi_start,
  output logic        axi_done,
  output logic [15:0] read_field,

  // clear sweep
  input  logic        sweep_start,
  output logic        sweep_busy,

  output logic        slot_active
);

  logic        slot_valid;
  logic        slot_write_phase;
  logic        slot_axi;
  logic        slot_sweep;
  logic [7:0]  slot_address;
  logic [3:0]  slot_field_select;
  logic [15:0] slot_count;
  logic        slot_free;
  logic        take_record;
  logic        take_sweep;
  logic        sweep_pending;
  logic [7:0]  sweep_address;
  logic        chip_enable;
  logic [63:0] read_data;
  logic [63:0] write_data;
  logic [3:0][16:0] field_sum;

  // slot selection
  assign slot_free = !slot_valid || slot_write_phase;
  assign take_record = slot_free && record_valid;
  assign axi_start = slot_free && !record_valid && axi_request;
  assign take_sweep = slot_free && !record_valid && !axi_request && sweep_pending;
  assign record_pop = take_record;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 1'b0;
      slot_write_phase <= 1'b0;
      slot_axi <= 1'b0;
      slot_sweep <= 1'b0;
    end else if (slot_free) begin
      slot_valid <= axi_start || take_record || take_sweep;
      slot_write_phase <= 1'b0;
      slot_axi <= axi_start;
      slot_sweep <= take_sweep;
    end else begin
      slot_write_phase <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_free) begin
      if (record_valid) begin
        slot_address <= record_address;
      end else if (axi_request) begin
        slot_address <= axi_address;
      end else begin
        slot_address <= sweep_address;
      end
      slot_field_select <= 4'b0001 << (record_valid ? record_field : axi_field);
      slot_count <= record_count;
    end
  end

  // clear sweep
  always_ff @(posedge clk) begin
    if (rst || sweep_start) begin
      sweep_pending <= 1'b1;
      sweep_address <= 8'd0;
    end else if (take_sweep) begin
      sweep_pending <= sweep_address != 8'hff;
      sweep_address <= sweep_address + 8'd1;
    end
  end

  assign sweep_busy = sweep_pending || (slot_valid && slot_sweep);
  assign slot_active = slot_valid;
  assign axi_done = slot_valid && slot_write_phase && slot_axi;

  // macro
  assign chip_enable = slot_valid && (slot_write_phase ? !slot_axi : !slot_sweep);

  histogram_sram u_sram (
    .clk(clk),
    .chip_enable(chip_enable),
    .write_enable(slot_write_phase),
    .address(slot_address),
    .write_data(write_data),
    .read_data(read_data)
  );

  // read field for AXI
  always_comb begin
    read_field = 16'd0;
    for (int field = 0; field < 4; field++) begin
      read_field = read_field | ({16{slot_field_select[field]}} & read_data[16 * field +: 16]);
    end
  end

  // Read data to write data is the critical path of the top. The count is
  // added to all four fields at once, each saturating on its own carry, so the
  // field select is left to one 2:1 choice per field at the end.
  always_comb begin
    for (int field = 0; field < 4; field++) begin
      field_sum[field] = {1'b0, read_data[16 * field +: 16]} + {1'b0, slot_count};
      if (slot_sweep) begin
        write_data[16 * field +: 16] = 16'd0;
      end else if (slot_field_select[field]) begin
        write_data[16 * field +: 16] = field_sum[field][16] ? 16'hffff : field_sum[field][15:0];
      end else begin
        write_data[16 * field +: 16] = read_data[16 * field +: 16];
      end
    end
  end

endmodule
