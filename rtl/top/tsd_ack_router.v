// Acknowledgment router with the epoch check, two records per cycle.
module tsd_ack_router (
  input  wire         core_clk,
  input  wire         reset_n,
  input  wire         epoch,
  input  wire         ack_valid,
  input  wire [31:0]  ack_data,
  output wire         received,
  output wire [7:0]   slice_valid,
  output wire [255:0] slice_data,
  output reg  [1:0]   tracker_valid,
  output reg  [5:0]   tracker_entry,
  output reg  [13:0]  tracker_count,
  output reg  [15:0]  stale_count
);

  reg        port_valid;
  reg [31:0] port_data;

  // PORT REGISTER
  always @(posedge core_clk) begin
    if (!reset_n)
      port_valid <= 1'b0;
    else
      port_valid <= ack_valid;
  end

  always @(posedge core_clk) begin
    if (ack_valid)
      port_data <= ack_data;
  end

  assign received = port_valid;

  // RECORD DECODE
  wire [4:0] entry0 = port_data[4:0];
  wire [2:0] slice0 = port_data[7:5];
  wire       epoch0 = port_data[8];
  wire [6:0] count0 = port_data[15:9];
  wire [4:0] entry1 = port_data[20:16];
  wire [2:0] slice1 = port_data[23:21];
  wire       epoch1 = port_data[24];
  wire [6:0] count1 = port_data[31:25];

  wire present0 = port_valid && count0 != 7'd0;
  wire present1 = port_valid && count1 != 7'd0;
  wire stale0 = present0 && epoch0 != epoch;
  wire stale1 = present1 && epoch1 != epoch;
  wire current0 = present0 && epoch0 == epoch;
  wire current1 = present1 && epoch1 == epoch;

  // Entries 24 to 31 belong to the tracker whatever the slice field says.
  wire tracker0 = current0 && entry0[4:3] == 2'b11;
  wire tracker1 = current1 && entry1[4:3] == 2'b11;

  wire [7:0] to_slice0 = (current0 && !tracker0) ? (8'd1 << slice0) : 8'd0;
  wire [7:0] to_slice1 = (current1 && !tracker1) ? (8'd1 << slice1) : 8'd0;

  // SLICE DELIVERY
  // Each record keeps its position, so two records for one slice reach its
  // two decrement ports together. A record for another slice arrives with
  // a zero count, which marks it empty.
  genvar slice;
  generate
    for (slice = 0; slice < 8; slice = slice + 1) begin : gen_delivery
      assign slice_valid[slice] = to_slice0[slice] || to_slice1[slice];
      assign slice_data[slice*32 +: 32] = {to_slice1[slice] ? count1 : 7'd0, port_data[24:16], to_slice0[slice] ? count0 : 7'd0, port_data[8:0]};
    end
  endgenerate

  // TRACKER DELIVERY
  always @(posedge core_clk) begin
    if (!reset_n)
      tracker_valid <= 2'b00;
    else
      tracker_valid <= {tracker1, tracker0};
  end

  always @(posedge core_clk) begin
    if (tracker0 || tracker1) begin
      tracker_entry <= {entry1[2:0], entry0[2:0]};
      tracker_count <= {count1, count0};
    end
  end

  // STALE COUNT
  wire [16:0] stale_sum = {1'b0, stale_count} + {16'd0, stale0} + {16'd0, stale1};

  always @(posedge core_clk) begin
    if (!reset_n)
      stale_count <= 16'd0;
    else if (stale_sum[16])
      stale_count <= 16'hffff;
    else
      stale_count <= stale_sum[15:0];
  end

endmodule
