// Lowest and second lowest set bits of a request vector.
module tsd_pick_two #(
  parameter WIDTH = 8
) (
  input  wire [WIDTH-1:0] request,
  output wire [WIDTH-1:0] first,
  output wire [WIDTH-1:0] second
);

  wire [WIDTH-1:0] one_below;
  wire [WIDTH-1:0] two_below;

  // PREFIX COUNTS
  // Each bit is a separate OR reduction, so the depth stays logarithmic.
  assign one_below[0] = 1'b0;
  assign two_below[0] = 1'b0;

  genvar bit_index;
  generate
    for (bit_index = 1; bit_index < WIDTH; bit_index = bit_index + 1) begin : gen_prefix
      assign one_below[bit_index] = |request[bit_index-1:0];
      assign two_below[bit_index] = |(request[bit_index-1:0] & one_below[bit_index-1:0]);
    end
  endgenerate

  assign first = request & ~one_below;
  assign second = request & one_below & ~two_below;

endmodule
