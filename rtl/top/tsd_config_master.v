// Configuration ring master: sends one command word and captures it on return.
module tsd_config_master (
  input  wire        core_clk,
  input  wire        reset_n,
  input  wire        command_start,
  input  wire [31:0] command_word,
  output reg  [34:0] ring_out,
  input  wire [34:0] ring_in,
  output reg         command_done,
  output reg  [31:0] result
);

  localparam [1:0] TYPE_EMPTY   = 2'd0;
  localparam [1:0] TYPE_COMMAND = 2'd1;

  reg [34:0] ring_return;
  reg        waiting;

  // RING OUTPUT
  // Empty slots are all zero, which has even parity.
  always @(posedge core_clk) begin
    if (!reset_n)
      ring_out <= 35'd0;
    else if (command_start)
      ring_out <= {^{TYPE_COMMAND, command_word}, TYPE_COMMAND, command_word};
    else
      ring_out <= 35'd0;
  end

  // RING INPUT
  always @(posedge core_clk) begin
    ring_return <= ring_in;
  end

  // RESULT
  // A word that comes back damaged on the last hop is marked with the
  // error bit, as a slice would mark it.
  wire returned = ring_return[33:32] != TYPE_EMPTY;
  wire damaged = (^ring_return) || ring_return[33:32] != TYPE_COMMAND;

  always @(posedge core_clk) begin
    if (!reset_n) begin
      waiting <= 1'b0;
      command_done <= 1'b0;
      result <= 32'd0;
    end else begin
      command_done <= waiting && returned;
      if (command_start)
        waiting <= 1'b1;
      else if (returned)
        waiting <= 1'b0;
      if (waiting && returned)
        result <= {ring_return[31:17], ring_return[16] || damaged, ring_return[15:0]};
    end
  end

endmodule
