// Completion merge, two records per completion word.
module tsd_completion_merge (
  input  wire         core_clk,
  input  wire         reset_n,
  input  wire [7:0]   slice_valid,
  input  wire [127:0] slice_record,
  output wire [7:0]   slice_take,
  input  wire         tracker_valid,
  input  wire [13:0]  tracker_txn,
  output wire         tracker_take,
  input  wire         refused_valid,
  input  wire [13:0]  refused_txn,
  output wire         refused_take,
  output reg          cpl_valid,
  output reg  [31:0]  cpl_data,
  input  wire         cpl_credit
);

  localparam SOURCES = 10;
  localparam [1:0] STATUS_INVALIDATED = 2'd1;
  localparam [1:0] STATUS_REFUSED = 2'd3;

  wire               port_ready;
  wire [SOURCES-1:0] grant_first;
  wire [SOURCES-1:0] grant_second;

  // PORT CREDITS
  tsd_credit_counter u_credit (
    .core_clk  (core_clk),
    .reset_n   (reset_n),
    .credit_in (cpl_credit),
    .spend     (|grant_first),
    .available (port_ready)
  );

  // CHOICE
  tsd_round_robin_two #(
    .SOURCES (SOURCES)
  ) u_round_robin (
    .core_clk     (core_clk),
    .reset_n      (reset_n),
    .request      ({refused_valid, tracker_valid, slice_valid}),
    .allow_first  (port_ready),
    .allow_second (port_ready),
    .grant_first  (grant_first),
    .grant_second (grant_second)
  );

  wire [SOURCES-1:0] taken = grant_first | grant_second;

  assign slice_take = taken[7:0];
  assign tracker_take = taken[8];
  assign refused_take = taken[9];

  // RECORD SELECT
  wire [15:0] tracker_record = {STATUS_INVALIDATED, tracker_txn};
  wire [15:0] refused_record = {STATUS_REFUSED, refused_txn};

  reg [15:0] record0;
  reg [15:0] record1;

  integer source;

  always @(*) begin
    record0 = ({16{grant_first[8]}} & tracker_record) | ({16{grant_first[9]}} & refused_record);
    record1 = ({16{grant_second[8]}} & tracker_record) | ({16{grant_second[9]}} & refused_record);
    for (source = 0; source < 8; source = source + 1) begin
      record0 = record0 | ({16{grant_first[source]}} & slice_record[source*16 +: 16]);
      record1 = record1 | ({16{grant_second[source]}} & slice_record[source*16 +: 16]);
    end
  end

  // PORT REGISTER
  always @(posedge core_clk) begin
    if (!reset_n)
      cpl_valid <= 1'b0;
    else
      cpl_valid <= |grant_first;
  end

  always @(posedge core_clk) begin
    if (|grant_first)
      cpl_data <= {record1, record0};
  end

endmodule
