// Output arbiter from the slice staging buffers and the tracker to the multicast ports.
module tsd_output_arbiter (
  input  wire          core_clk,
  input  wire          reset_n,
  input  wire          epoch,

  input  wire [7:0]    slice_valid,
  input  wire [1135:0] slice_data,
  output wire [7:0]    slice_take,
  input  wire          tracker_valid,
  input  wire [80:0]   tracker_payload,
  output wire          tracker_take,

  output reg           mc0_valid,
  output wire [191:0]  mc0_data,
  input  wire          mc0_credit,
  output reg           mc1_valid,
  output wire [191:0]  mc1_data,
  input  wire          mc1_credit
);

  // Slice staging words are {mask[63:0], payload[77:0]}. Source 8 is the
  // tracker, whose mask is all ones and whose payload carries its own slice
  // field (7 for the start-up flush).
  localparam SOURCES = 9;

  wire               port0_ready;
  wire               port1_ready;
  wire [SOURCES-1:0] grant_first;
  wire [SOURCES-1:0] grant_second;
  wire [SOURCES-1:0] select0;
  wire [SOURCES-1:0] select1;

  // PORT CREDITS
  tsd_credit_counter u_credit0 (
    .core_clk  (core_clk),
    .reset_n   (reset_n),
    .credit_in (mc0_credit),
    .spend     (|select0),
    .available (port0_ready)
  );

  tsd_credit_counter u_credit1 (
    .core_clk  (core_clk),
    .reset_n   (reset_n),
    .credit_in (mc1_credit),
    .spend     (|select1),
    .available (port1_ready)
  );

  // CHOICE
  tsd_round_robin_two #(
    .SOURCES (SOURCES)
  ) u_round_robin (
    .core_clk     (core_clk),
    .reset_n      (reset_n),
    .request      ({tracker_valid, slice_valid}),
    .allow_first  (port0_ready || port1_ready),
    .allow_second (port0_ready && port1_ready),
    .grant_first  (grant_first),
    .grant_second (grant_second)
  );

  assign slice_take = grant_first[7:0] | grant_second[7:0];
  assign tracker_take = grant_first[8] | grant_second[8];

  // PORT ASSIGNMENT
  assign select0 = port0_ready ? grant_first : {SOURCES{1'b0}};
  assign select1 = port0_ready ? grant_second : grant_first;

  // WORD SELECT
  reg [63:0] mask0;
  reg [63:0] mask1;
  reg [80:0] payload0;
  reg [80:0] payload1;

  integer source;

  always @(*) begin
    mask0 = {64{select0[8]}};
    mask1 = {64{select1[8]}};
    payload0 = {81{select0[8]}} & tracker_payload;
    payload1 = {81{select1[8]}} & tracker_payload;
    for (source = 0; source < 8; source = source + 1) begin
      mask0 = mask0 | ({64{select0[source]}} & slice_data[source*142+78 +: 64]);
      mask1 = mask1 | ({64{select1[source]}} & slice_data[source*142+78 +: 64]);
      payload0 = payload0 | ({81{select0[source]}} & {source[2:0], slice_data[source*142 +: 78]});
      payload1 = payload1 | ({81{select1[source]}} & {source[2:0], slice_data[source*142 +: 78]});
    end
  end

  // ARBITER REGISTER
  reg         stage0_valid;
  reg         stage1_valid;
  reg [144:0] stage0_word;
  reg [144:0] stage1_word;

  always @(posedge core_clk) begin
    if (!reset_n) begin
      stage0_valid <= 1'b0;
      stage1_valid <= 1'b0;
    end else begin
      stage0_valid <= |select0;
      stage1_valid <= |select1;
    end
  end

  always @(posedge core_clk) begin
    if (|select0)
      stage0_word <= {mask0, payload0};
    if (|select1)
      stage1_word <= {mask1, payload1};
  end

  // PORT REGISTER
  reg [144:0] port0_word;
  reg [144:0] port1_word;

  always @(posedge core_clk) begin
    if (!reset_n) begin
      mc0_valid <= 1'b0;
      mc1_valid <= 1'b0;
    end else begin
      mc0_valid <= stage0_valid;
      mc1_valid <= stage1_valid;
    end
  end

  always @(posedge core_clk) begin
    port0_word <= stage0_word;
    port1_word <= stage1_word;
  end

  // The epoch only changes during a core-domain reset, so it is added at the
  // port and needs no flop of its own in each word.
  assign mc0_data = {port0_word[144:81], 46'd0, epoch, port0_word[80:0]};
  assign mc1_data = {port1_word[144:81], 46'd0, epoch, port1_word[80:0]};

endmodule
