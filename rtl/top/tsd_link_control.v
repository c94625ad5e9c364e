// Link start-up: quiet time, dir_ready and the credit returns to the mesh stop.
module tsd_link_control (
  input  wire core_clk,
  input  wire reset_n,
  input  wire flush_done,
  input  wire port0_taken,
  input  wire port1_taken,
  input  wire ack_received,
  output reg  dir_ready,
  output wire slice_start,
  output reg  link_up,
  output wire req0_credit,
  output wire req1_credit,
  output wire ack_credit
);

  localparam [8:0] QUIET_LAST = 9'd511;

  reg [8:0] quiet;
  reg       started;
  reg       flush_seen;

  // SLICE LINK START
  // The hub returns its staging credits to the slices in the first cycle
  // out of reset. The slices register their reset once more, so they are
  // out of reset before the first pulse reaches them.
  always @(posedge core_clk) begin
    if (!reset_n)
      started <= 1'b0;
    else
      started <= 1'b1;
  end

  assign slice_start = !started;

  // QUIET TIME
  // Acknowledgments from before the reset reach the mesh stop within 500
  // cycles and are discarded there while dir_ready is low.
  always @(posedge core_clk) begin
    if (!reset_n) begin
      quiet <= 9'd0;
      dir_ready <= 1'b0;
      link_up <= 1'b0;
    end else begin
      link_up <= !dir_ready && quiet == QUIET_LAST;
      if (!dir_ready) begin
        quiet <= quiet + 9'd1;
        dir_ready <= quiet == QUIET_LAST;
      end
    end
  end

  // FLUSH DONE EDGE
  always @(posedge core_clk) begin
    if (!reset_n)
      flush_seen <= 1'b0;
    else
      flush_seen <= flush_done;
  end

  wire requests_open = flush_done && !flush_seen;

  // CREDIT RETURNS
  tsd_credit_return #(
    .DEPTH (8)
  ) u_port0_credit (
    .core_clk (core_clk),
    .reset_n  (reset_n),
    .start    (requests_open),
    .freed    (port0_taken),
    .credit   (req0_credit)
  );

  tsd_credit_return #(
    .DEPTH (8)
  ) u_port1_credit (
    .core_clk (core_clk),
    .reset_n  (reset_n),
    .start    (requests_open),
    .freed    (port1_taken),
    .credit   (req1_credit)
  );

  tsd_credit_return #(
    .DEPTH (4)
  ) u_ack_credit (
    .core_clk (core_clk),
    .reset_n  (reset_n),
    .start    (link_up),
    .freed    (ack_received),
    .credit   (ack_credit)
  );

endmodule
