// Hub end of a slice output link: two-word buffer and credit return.
module tsd_staging_buffer #(
  parameter WIDTH = 142
) (
  input  wire             core_clk,
  input  wire             reset_n,
  input  wire             start,
  input  wire             in_valid,
  input  wire [WIDTH-1:0] in_data,
  output reg              credit,
  output wire             head_valid,
  output wire [WIDTH-1:0] head_data,
  input  wire             take
);

  // The input register is the first of the two words and the hold register
  // the second. The input register keeps its word only while the hold
  // register is full and not taken, and then the slice has no credit.
  reg             input_valid;
  reg [WIDTH-1:0] input_data;
  reg             hold_valid;
  reg [WIDTH-1:0] hold_data;

  wire take_input = take && !hold_valid;
  wire pop = take && hold_valid;
  wire move = input_valid && !take_input && (!hold_valid || pop);

  // INPUT REGISTER
  always @(posedge core_clk) begin
    if (!reset_n)
      input_valid <= 1'b0;
    else
      input_valid <= in_valid || (input_valid && !take_input && !move);
  end

  always @(posedge core_clk) begin
    if (in_valid)
      input_data <= in_data;
  end

  // HOLD REGISTER
  always @(posedge core_clk) begin
    if (!reset_n)
      hold_valid <= 1'b0;
    else
      hold_valid <= move || (hold_valid && !pop);
  end

  always @(posedge core_clk) begin
    if (move)
      hold_data <= input_data;
  end

  assign head_valid = hold_valid || input_valid;
  assign head_data = hold_valid ? hold_data : input_data;

  // CREDIT RETURN
  // A freed entry is returned in the next cycle, ahead of any start-up
  // credit still owed. The slice can spend the credit while the pulse is in
  // its pin register, so two entries carry a word every two cycles.
  reg [1:0] owed;

  wire owing = owed != 2'd0;

  always @(posedge core_clk) begin
    if (!reset_n) begin
      owed <= 2'd0;
      credit <= 1'b0;
    end else begin
      owed <= owed + (start ? 2'd2 : 2'd0) - {1'b0, owing && !take};
      credit <= take || owing;
    end
  end

endmodule
