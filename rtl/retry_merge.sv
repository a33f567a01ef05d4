// Collects the retry requests of the four partitions for the scheduler. A
// request moves from its link register into the device's pending place at
// once, and that move is the issue that is pulsed back to the partition, as
// is the scheduler's acceptance. The output register takes every pending
// device when it is free or accepted, and holds its mask and sequence numbers
// while the scheduler is not ready.
// retry_stall records any cycle in which the scheduler held an offered
// request back, until the core reset.
module retry_merge
  import edc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  // partition retry links
  input  logic [DEVICES-1:0]          retry_valid,
  input  logic [DEVICES-1:0][7:0]     retry_sequence,
  output logic [DEVICES-1:0]          retry_ready,
  output logic [DEVICES-1:0]          retry_issued,
  output logic [DEVICES-1:0]          retry_accepted,

  // scheduler port
  output logic                        sched_retry_valid,
  input  logic                        sched_retry_ready,
  output logic [DEVICES-1:0]          sched_retry_device,
  output logic [8*DEVICES-1:0]        sched_retry_sequence,

  // status
  output logic                        retry_stall
);

  logic [DEVICES-1:0]         link_valid;
  logic [DEVICES-1:0][7:0]    link_sequence;
  logic [DEVICES-1:0]         skid_valid;
  logic [DEVICES-1:0][7:0]    skid_sequence;
  logic [DEVICES-1:0]         pending_valid;
  logic [DEVICES-1:0][7:0]    pending_sequence;
  logic [DEVICES-1:0]         issue;
  logic                       form;

  // A new request is formed whenever the output register is free or taken.
  assign form = !sched_retry_valid || sched_retry_ready;

  for (genvar device = 0; device < DEVICES; device++) begin : g_device
    logic accept;
    logic main_free;
    logic pending_free;

    // link register with skid
    assign accept = retry_valid[device] && retry_ready[device];
    assign pending_free = !pending_valid[device] || form;
    assign issue[device] = link_valid[device] && pending_free;
    assign main_free = !link_valid[device] || pending_free;

    always_ff @(posedge clk) begin
      if (rst) begin
        link_valid[device] <= 1'b0;
        skid_valid[device] <= 1'b0;
        retry_ready[device] <= 1'b0;
      end else begin
        if (main_free) begin
          link_valid[device] <= skid_valid[device] || accept;
        end
        skid_valid[device] <= !main_free && (skid_valid[device] || accept);
        retry_ready[device] <= main_free || !(skid_valid[device] || accept);
      end
    end

    always_ff @(posedge clk) begin
      if (main_free) begin
        link_sequence[device] <= skid_valid[device] ? skid_sequence[device] : retry_sequence[device];
      end
      if (!skid_valid[device]) begin
        skid_sequence[device] <= retry_sequence[device];
      end
    end

    // pending place, the issue
    always_ff @(posedge clk) begin
      if (rst) begin
        pending_valid[device] <= 1'b0;
        retry_issued[device] <= 1'b0;
      end else begin
        if (pending_free) begin
          pending_valid[device] <= link_valid[device];
        end
        retry_issued[device] <= issue[device];
      end
    end

    always_ff @(posedge clk) begin
      if (issue[device]) begin
        pending_sequence[device] <= link_sequence[device];
      end
    end

    // offered request
    always_ff @(posedge clk) begin
      if (form) begin
        sched_retry_sequence[8 * device +: 8] <= pending_valid[device] ? pending_sequence[device] : 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sched_retry_valid <= 1'b0;
      sched_retry_device <= '0;
    end else if (form) begin
      sched_retry_valid <= |pending_valid;
      sched_retry_device <= pending_valid;
    end
  end

  // acceptances, pulsed back to the partitions for the retry cancel
  always_ff @(posedge clk) begin
    if (rst) begin
      retry_accepted <= '0;
    end else begin
      retry_accepted <= {DEVICES{sched_retry_valid && sched_retry_ready}} & sched_retry_device;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      retry_stall <= 1'b0;
    end else if (sched_retry_valid && !sched_retry_ready) begin
      retry_stall <= 1'b1;
    end
  end

endmodule
