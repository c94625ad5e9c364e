// Core-domain reset and the epoch register.
module tsd_reset_control (
  input  wire core_clk,
  input  wire core_reset_sync_n,
  input  wire mesh_ready,
  input  wire fabric_reset_n,
  output wire core_reset_n,
  output reg  core_state_n,
  output reg  epoch
);

  localparam [3:0] STRETCH_LAST = 4'd15;

  reg       mesh_ready_port;
  reg       mesh_ready_stage;
  reg       mesh_reset_n;
  reg [3:0] stretch;
  reg       epoch_settled;
  wire      fabric_reset_level;

  // MESH READY
  // Two stages, so that a fall of mesh_ready takes effect as late as an
  // assertion of core_rst_n through its synchronizer. Neither is reset,
  // because the core-domain reset itself depends on them.
  always @(posedge core_clk) begin
    mesh_ready_port <= mesh_ready;
    mesh_ready_stage <= mesh_ready_port;
  end

  // MESH RESET
  // A fall of mesh_ready resets the core domain for at least 16 cycles. The
  // port reset needs no stretch, because its minimum length is 16 cycles.
  always @(posedge core_clk) begin
    if (!mesh_ready_stage) begin
      mesh_reset_n <= 1'b0;
      if (mesh_reset_n)
        stretch <= 4'd0;
      else if (stretch != STRETCH_LAST)
        stretch <= stretch + 4'd1;
    end else if (!mesh_reset_n && stretch != STRETCH_LAST) begin
      stretch <= stretch + 4'd1;
    end else begin
      mesh_reset_n <= 1'b1;
    end
  end

  // CORE RESET
  // Both terms come from flops of this domain, so the AND is used directly
  // and the reset ends at the third clock edge after core_rst_n rises. The
  // fabric side gets a registered copy, since a crossing must start at a flop.
  assign core_reset_n = core_reset_sync_n && mesh_reset_n;

  always @(posedge core_clk) begin
    core_state_n <= core_reset_n;
  end

  // EPOCH
  // The epoch has no reset. A core reset seen with the fabric in reset sets
  // it to 0, and any other core reset inverts it once at its first cycle.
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
