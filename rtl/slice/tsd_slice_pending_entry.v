// One pending table entry: state, request payload and acknowledgment count.
module tsd_slice_pending_entry (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        scan_en,

  input  wire        allocate,
  input  wire        park,
  input  wire [91:0] allocate_request,
  input  wire        replay,

  input  wire        resolve,
  input  wire        resolve_send,
  input  wire [6:0]  resolve_count,
  input  wire        resolve_reports,

  input  wire        ack_select0,
  input  wire        ack_select1,
  input  wire [6:0]  ack_count0,
  input  wire [6:0]  ack_count1,
  input  wire [7:0]  ack_count_sum,
  output wire        ack_taken0,
  output wire        ack_taken1,

  input  wire        complete,

  output wire        free,
  output wire        parked,
  output wire        completing,
  output wire        freeing,
  output reg  [91:0] request
);

  localparam [2:0] FREE       = 3'd0;
  localparam [2:0] RESERVED   = 3'd1;
  localparam [2:0] PARKED     = 3'd2;
  localparam [2:0] WAITING    = 3'd3;
  localparam [2:0] COMPLETING = 3'd4;

  reg [2:0] state;
  reg [6:0] remaining;
  reg       reports;

  wire waiting = state == WAITING;

  // ACKNOWLEDGMENTS
  // Record 0 is applied before record 1. A record that finds the entry
  // already complete, or that takes the count below zero, is not taken.
  reg [7:0] taken;

  always @(*) begin
    case ({ack_select1, ack_select0})
      2'b01:   taken = {1'b0, ack_count0};
      2'b10:   taken = {1'b0, ack_count1};
      2'b11:   taken = ack_count_sum;
      default: taken = 8'd0;
    endcase
  end

  wire [8:0] left = {2'b00, remaining} - {1'b0, taken};
  wire       total_over = left[8];
  wire       total_reached = left[8] || left[7:0] == 8'd0;
  wire       first_over = ack_count0 > remaining;
  wire       first_reached = ack_count0 >= remaining;
  wire       counted = waiting && (ack_select0 || ack_select1) && total_reached;

  assign ack_taken0 = ack_select0 && waiting && !first_over;
  assign ack_taken1 = ack_select1 && waiting && !(ack_select0 && first_reached) && !total_over;

  // STATE
  always @(posedge clk) begin
    if (!reset_n)
      state <= FREE;
    else if (allocate)
      state <= park ? PARKED : RESERVED;
    else if (replay)
      state <= RESERVED;
    else if (resolve)
      state <= resolve_send ? WAITING : FREE;
    else if (counted)
      state <= reports ? COMPLETING : FREE;
    else if (complete)
      state <= FREE;
  end

  always @(posedge clk) begin
    if (resolve) begin
      remaining <= resolve_count;
      reports <= resolve_reports;
    end else if (waiting && (ack_select0 || ack_select1)) begin
      remaining <= left[6:0];
    end
  end

  assign free = state == FREE;
  assign parked = state == PARKED;
  assign completing = state == COMPLETING;
  assign freeing = (resolve && !resolve_send) || (counted && !reports) || complete;

  // PAYLOAD
  wire payload_clk;

  tsd_clock_gate u_gate (
    .clk         (clk),
    .enable      (allocate),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always @(posedge payload_clk) begin
    request <= allocate_request;
  end

endmodule
