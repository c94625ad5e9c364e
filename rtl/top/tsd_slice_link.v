// Hub side of the links to one slice.
module tsd_slice_link (
  input  wire         core_clk,
  input  wire         reset_n,
  input  wire         start,

  input  wire         write_first,
  input  wire         write_second,
  input  wire [92:0]  data_first,
  input  wire [92:0]  data_second,
  output wire         room_one,
  output wire         room_two,

  output wire         slice_req_valid,
  output wire [92:0]  slice_req_data,
  input  wire         slice_req_credit,

  input  wire         slice_mc_valid,
  input  wire [141:0] slice_mc_data,
  output wire         slice_mc_credit,
  output wire         mc_head_valid,
  output wire [141:0] mc_head_data,
  input  wire         mc_take,

  input  wire         slice_cpl_valid,
  input  wire [15:0]  slice_cpl_data,
  output wire         slice_cpl_credit,
  output wire         cpl_head_valid,
  output wire [15:0]  cpl_head_data,
  input  wire         cpl_take,

  input  wire         ack_valid,
  input  wire [31:0]  ack_data,
  output reg          slice_ack_valid,
  output reg  [31:0]  slice_ack_data
);

  // REQUEST LINK
  tsd_dispatch_queue u_dispatch_queue (
    .core_clk     (core_clk),
    .reset_n      (reset_n),
    .write_first  (write_first),
    .write_second (write_second),
    .data_first   (data_first),
    .data_second  (data_second),
    .room_one     (room_one),
    .room_two     (room_two),
    .slice_credit (slice_req_credit),
    .link_valid   (slice_req_valid),
    .link_data    (slice_req_data)
  );

  // MULTICAST LINK
  tsd_staging_buffer #(
    .WIDTH (142)
  ) u_multicast_staging (
    .core_clk   (core_clk),
    .reset_n    (reset_n),
    .start      (start),
    .in_valid   (slice_mc_valid),
    .in_data    (slice_mc_data),
    .credit     (slice_mc_credit),
    .head_valid (mc_head_valid),
    .head_data  (mc_head_data),
    .take       (mc_take)
  );

  // COMPLETION LINK
  tsd_staging_buffer #(
    .WIDTH (16)
  ) u_completion_staging (
    .core_clk   (core_clk),
    .reset_n    (reset_n),
    .start      (start),
    .in_valid   (slice_cpl_valid),
    .in_data    (slice_cpl_data),
    .credit     (slice_cpl_credit),
    .head_valid (cpl_head_valid),
    .head_data  (cpl_head_data),
    .take       (cpl_take)
  );

  // ACKNOWLEDGMENT LINK
  always @(posedge core_clk) begin
    if (!reset_n)
      slice_ack_valid <= 1'b0;
    else
      slice_ack_valid <= ack_valid;
  end

  always @(posedge core_clk) begin
    if (ack_valid)
      slice_ack_data <= ack_data;
  end

endmodule
