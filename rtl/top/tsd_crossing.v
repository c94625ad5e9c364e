// Four-phase request and acknowledge crossing from the fabric to the core domain.
module tsd_crossing (
  input  wire        fab_clk,
  input  wire        fab_reset_n,
  input  wire        fabric_start,
  input  wire        fabric_abort,
  input  wire        fabric_write,
  input  wire [1:0]  fabric_index,
  input  wire [31:0] fabric_write_data,
  output wire        fabric_idle,
  output wire        fabric_done,
  output wire [31:0] fabric_read_data,

  input  wire        core_clk,
  input  wire        core_reset_n,
  output wire        core_access,
  output wire        core_write,
  output wire [1:0]  core_index,
  output wire [31:0] core_write_data,
  input  wire        core_complete,
  input  wire [31:0] core_read_data
);

  // FABRIC SIDE
  // The held access is not reset and loads only while request and the
  // synchronized acknowledge are both low, so no reset can change it while
  // the core side may be sampling it. The request rises one cycle after the
  // load to give the held bits a full fabric cycle to settle.
  reg        request;
  reg        launch;
  reg        held_write;
  reg [1:0]  held_index;
  reg [31:0] held_data;
  wire       acknowledge_sync;
  reg        acknowledge;
  reg [31:0] read_data;

  tsd_sync u_acknowledge_sync (
    .clk      (fab_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  assign fabric_idle = !request && !launch && !acknowledge_sync;
  assign fabric_done = request && acknowledge_sync;
  assign fabric_read_data = read_data;

  wire load = fabric_start && fabric_idle;

  always @(posedge fab_clk) begin
    if (load) begin
      held_write <= fabric_write;
      held_index <= fabric_index;
      held_data <= fabric_write_data;
    end
  end

  always @(posedge fab_clk) begin
    if (!fab_reset_n) begin
      request <= 1'b0;
      launch <= 1'b0;
    end else if (fabric_abort) begin
      request <= 1'b0;
      launch <= 1'b0;
    end else if (load) begin
      launch <= 1'b1;
    end else if (launch) begin
      launch <= 1'b0;
      request <= 1'b1;
    end else if (fabric_done) begin
      request <= 1'b0;
    end
  end

  // CORE SIDE
  // After a core reset, and after a request that fell before it was served,
  // the core side serves again only once it has seen the request low.
  wire request_sync;
  reg  armed;
  reg  busy;

  tsd_sync u_request_sync (
    .clk      (core_clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  assign core_access = request_sync && armed && !busy && !acknowledge;
  assign core_write = held_write;
  assign core_index = held_index;
  assign core_write_data = held_data;

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      armed <= 1'b0;
      busy <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_sync)
        armed <= 1'b1;
      else if (core_access)
        armed <= 1'b0;
      if (core_access)
        busy <= 1'b1;
      else if (core_complete)
        busy <= 1'b0;
      if (busy && core_complete && request_sync && !armed)
        acknowledge <= 1'b1;
      else if (!request_sync)
        acknowledge <= 1'b0;
    end
  end

  always @(posedge core_clk) begin
    if (busy && core_complete)
      read_data <= core_read_data;
  end

endmodule
