// Round-robin choice of up to two requesters per cycle.
module tsd_round_robin_two #(
  parameter SOURCES = 9
) (
  input  wire               core_clk,
  input  wire               reset_n,
  input  wire [SOURCES-1:0] request,
  input  wire               allow_first,
  input  wire               allow_second,
  output wire [SOURCES-1:0] grant_first,
  output wire [SOURCES-1:0] grant_second
);

  reg  [SOURCES-1:0]   priority_mask;
  wire [2*SOURCES-1:0] ordered_first;
  wire [2*SOURCES-1:0] ordered_second;
  wire [SOURCES-1:0]   pick_first;
  wire [SOURCES-1:0]   pick_second;
  wire [SOURCES-1:0]   above_last;

  // ROTATED ORDER
  // Requesters at or above the pointer come first, then the others, so the
  // two lowest bits of the doubled vector are the two next in turn.
  tsd_pick_two #(
    .WIDTH (2 * SOURCES)
  ) u_pick (
    .request ({request & ~priority_mask, request & priority_mask}),
    .first   (ordered_first),
    .second  (ordered_second)
  );

  assign pick_first = ordered_first[SOURCES-1:0] | ordered_first[2*SOURCES-1:SOURCES];
  assign pick_second = ordered_second[SOURCES-1:0] | ordered_second[2*SOURCES-1:SOURCES];

  assign grant_first = allow_first ? pick_first : {SOURCES{1'b0}};
  assign grant_second = allow_second ? pick_second : {SOURCES{1'b0}};

  // POINTER UPDATE
  wire second_granted = |grant_second;

  assign above_last[0] = 1'b0;

  genvar source;
  generate
    for (source = 1; source < SOURCES; source = source + 1) begin : gen_above
      assign above_last[source] = second_granted ? |grant_second[source-1:0] : |grant_first[source-1:0];
    end
  endgenerate

  always @(posedge core_clk) begin
    if (!reset_n)
      priority_mask <= {SOURCES{1'b1}};
    else if (|grant_first)
      priority_mask <= above_last;
  end

endmodule
