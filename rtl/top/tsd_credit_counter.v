// Credit count of a link sender, saturating at 15.
module tsd_credit_counter (
  input  wire core_clk,
  input  wire reset_n,
  input  wire credit_in,
  input  wire spend,
  output wire available
);

  reg       credit_pulse;
  reg [3:0] count;

  // INPUT REGISTER
  always @(posedge core_clk) begin
    if (!reset_n)
      credit_pulse <= 1'b0;
    else
      credit_pulse <= credit_in;
  end

  // COUNT
  always @(posedge core_clk) begin
    if (!reset_n)
      count <= 4'd0;
    else if (credit_pulse && !spend && count != 4'd15)
      count <= count + 4'd1;
    else if (!credit_pulse && spend)
      count <= count - 4'd1;
  end

  assign available = count != 4'd0;

endmodule
