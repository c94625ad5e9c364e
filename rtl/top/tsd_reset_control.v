// Core-domain reset and the epoch register.
module tsd_reset_control (
  input  wire core_clk,
  input  wire core_reset_sync_n,
  input  wire mesh_ready,
  input  wire fabric_reset_n,
  output reg  core_reset_n,
  output reg  epoch
);

  localparam [3:0] STRETCH_LAST = 4'd15;

  reg       mesh_ready_port;
  reg [3:0] stretch;
  reg       epoch_settled;
  wire      fabric_reset_level;

  // INPUT REGISTER
  // Not reset, because the core-domain reset itself depends on it.
  always @(posedge core_clk) begin
    mesh_ready_port <= mesh_ready;
  end

  // CORE RESET
  // A fall of mesh_ready resets the core domain for at least 16 cycles. The
  // port reset needs no stretch, because its minimum length is 16 cycles.
  always @(posedge core_clk) begin
    if (!core_reset_sync_n) begin
      core_reset_n <= 1'b0;
      stretch <= STRETCH_LAST;
    end else if (!mesh_ready_port) begin
      core_reset_n <= 1'b0;
      if (core_reset_n)
        stretch <= 4'd0;
      else if (stretch != STRETCH_LAST)
        stretch <= stretch + 4'd1;
    end else if (!core_reset_n && stretch != STRETCH_LAST) begin
      stretch <= stretch + 4'd1;
    end else begin
      core_reset_n <= 1'b1;
    end
  end

  // EPOCH
  // The epoch has no reset. A core reset seen with the fabric in reset sets
  // it to 0, and any other core reset inverts it once at its first cycle.
  // The fabric reset pin is taken straight into a two-stage synchronizer.
  tsd_sync u_fabric_reset_sync (
    .clk      (core_clk),
    .data_in  (fabric_reset_n),
    .data_out (fabric_reset_level)
  );

  always @(posedge core_clk) begin
    if (core_reset_n) begin
      epoch_settled <= 1'b0;
    end else if (!fabric_reset_level) begin
      epoch <= 1'b0;
      epoch_settled <= 1'b1;
    end else if (!epoch_settled) begin
      epoch <= !epoch;
      epoch_settled <= 1'b1;
    end
  end

endmodule
