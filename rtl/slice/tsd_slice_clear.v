// Start-up sequencer that writes every set of the slice SRAMs to zero after reset.
module tsd_slice_clear (
  input  wire       clk,
  input  wire       reset_n,
  output wire       clearing,
  output wire [7:0] clear_set,
  output wire       finish
);

  reg [7:0] set;
  reg       done;

  always @(posedge clk) begin
    if (!reset_n) begin
      set <= 8'd0;
      done <= 1'b0;
    end else if (!done) begin
      set <= set + 8'd1;
      if (set == 8'hff)
        done <= 1'b1;
    end
  end

  assign clearing = !done;
  assign clear_set = set;
  assign finish = !done && set == 8'hff;

endmodule
