// Credit return of a link receiver, at most one pulse per cycle.
module tsd_credit_return #(
  parameter DEPTH = 8
) (
  input  wire core_clk,
  input  wire reset_n,
  input  wire start,
  input  wire freed,
  output reg  credit
);

  localparam [3:0] DEPTH_COUNT = DEPTH[3:0];

  reg  [3:0] owed;
  wire       owing = owed != 4'd0;
  wire [3:0] granted = start ? DEPTH_COUNT : 4'd0;

  always @(posedge core_clk) begin
    if (!reset_n) begin
      owed <= 4'd0;
      credit <= 1'b0;
    end else begin
      owed <= owed + granted + {3'd0, freed} - {3'd0, owing};
      credit <= owing;
    end
  end

endmodule
