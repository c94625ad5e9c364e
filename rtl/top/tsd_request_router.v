// Takes up to one request from each port head into the dispatch queues.
module tsd_request_router (
  input  wire       core_clk,
  input  wire       reset_n,
  input  wire       head_valid0,
  input  wire [9:0] head_destination0,
  input  wire       head_valid1,
  input  wire [9:0] head_destination1,
  input  wire [9:0] room_one,
  input  wire [9:0] room_two,
  output wire       take0,
  output wire       take1,
  output wire [9:0] write_first,
  output wire [9:0] write_second
);

  reg favor_port1;

  // ACCEPT
  wire fits0 = head_valid0 && |(head_destination0 & room_one);
  wire fits1 = head_valid1 && |(head_destination1 & room_one);
  wire same_destination = |(head_destination0 & head_destination1);
  wire pair_fits = |(head_destination0 & room_two);

  // When both heads want the last free word of one queue, the ports take
  // turns so that neither can be held off for good.
  wire conflict = fits0 && fits1 && same_destination && !pair_fits;

  assign take0 = fits0 && !(conflict && favor_port1);
  assign take1 = fits1 && !(conflict && !favor_port1);

  always @(posedge core_clk) begin
    if (!reset_n)
      favor_port1 <= 1'b0;
    else if (conflict)
      favor_port1 <= !favor_port1;
  end

  // QUEUE WRITES
  // Port 0 writes first, so it is ordered ahead when both go to one queue.
  assign write_first = take0 ? head_destination0 : 10'd0;
  assign write_second = take1 ? head_destination1 : 10'd0;

endmodule
