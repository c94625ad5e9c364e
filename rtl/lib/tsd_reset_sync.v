// Reset synchronizer with a synchronous active-low output.
module tsd_reset_sync (
  input  wire clk,
  input  wire async_rst_n,
  output wire sync_rst_n
);

  // The scan flops have no asynchronous reset, so the raw reset is sampled
  // as data. Assertion and release both reach sync_rst_n at the third rising
  // edge of clk after async_rst_n changes, so clk must run during reset.
  wire level;
  reg  fanout_stage;

  tsd_sync u_sync (
    .clk      (clk),
    .data_in  (async_rst_n),
    .data_out (level)
  );

  always @(posedge clk) begin
    fanout_stage <= level;
  end

  assign sync_rst_n = fanout_stage;

endmodule
