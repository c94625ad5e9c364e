// Completion queue: S2 records and finished invalidations onto the credited link.
module tsd_slice_completion (
  input  wire        clk,
  input  wire        reset_n,

  input  wire        s2_valid,
  input  wire        record_valid,
  input  wire [15:0] record,
  output wire        record_room,

  input  wire        completion_ready,
  input  wire [13:0] completion_txn,
  output wire        completion_taken,

  output reg         cpl_valid,
  output reg  [15:0] cpl_data,
  input  wire        cpl_credit
);

  // CREDITS
  reg       credit_pin;
  reg [3:0] credits;

  // A credit can be spent while its pulse is still in the pin register,
  // which keeps the loop through the top's two-entry staging at four cycles.
  wire credit_held = credits != 4'd0 || credit_pin;

  // RECORD QUEUE
  // S0 starts a fill or invalidation only while the queue can take its
  // record and the one in S2, so S2 never waits.
  reg [15:0] entry0;
  reg [15:0] entry1;
  reg [15:0] entry2;
  reg [15:0] entry3;
  reg [1:0]  write_pointer;
  reg [1:0]  read_pointer;
  reg [2:0]  used;

  wire empty = used == 3'd0;
  wire send_queued = credit_held && !empty;
  wire send_record = credit_held && empty && record_valid;
  wire push = record_valid && !send_record;

  assign record_room = {1'b0, used} + {3'd0, s2_valid} < 4'd4;

  always @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      used <= 3'd0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 2'd1;
      if (send_queued)
        read_pointer <= read_pointer + 2'd1;
      if (push && !send_queued)
        used <= used + 3'd1;
      else if (send_queued && !push)
        used <= used - 3'd1;
    end
  end

  always @(posedge clk) begin
    if (push && write_pointer == 2'd0)
      entry0 <= record;
    if (push && write_pointer == 2'd1)
      entry1 <= record;
    if (push && write_pointer == 2'd2)
      entry2 <= record;
    if (push && write_pointer == 2'd3)
      entry3 <= record;
  end

  reg [15:0] queue_head;

  always @(*) begin
    case (read_pointer)
      2'd0:    queue_head = entry0;
      2'd1:    queue_head = entry1;
      2'd2:    queue_head = entry2;
      default: queue_head = entry3;
    endcase
  end

  // A finished invalidation waits in its pending entry until the queue is
  // empty and a credit is free.
  assign completion_taken = credit_held && empty && !record_valid && completion_ready;

  wire spend = send_queued || send_record || completion_taken;

  always @(posedge clk) begin
    if (!reset_n) begin
      credit_pin <= 1'b0;
      credits <= 4'd0;
    end else begin
      credit_pin <= cpl_credit;
      credits <= credits + {3'd0, credit_pin} - {3'd0, spend};
    end
  end

  // OUTPUT REGISTER
  always @(posedge clk) begin
    if (!reset_n)
      cpl_valid <= 1'b0;
    else
      cpl_valid <= spend;
  end

  always @(posedge clk) begin
    if (send_queued)
      cpl_data <= queue_head;
    else if (send_record)
      cpl_data <= record;
    else if (completion_taken)
      cpl_data <= {2'd1, completion_txn};
  end

endmodule
