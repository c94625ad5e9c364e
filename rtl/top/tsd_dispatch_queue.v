// Four-word dispatch queue of one slice and the hub end of its request link.
module tsd_dispatch_queue (
  input  wire        core_clk,
  input  wire        reset_n,
  input  wire        write_first,
  input  wire        write_second,
  input  wire [92:0] data_first,
  input  wire [92:0] data_second,
  output wire        room_one,
  output wire        room_two,
  input  wire        slice_credit,
  output reg         link_valid,
  output reg  [92:0] link_data
);

  wire        empty;
  wire [92:0] head;
  wire        credit_available;

  // SEND
  // An empty queue passes the first arriving word straight to the link.
  wire        incoming = write_first || write_second;
  wire        both = write_first && write_second;
  wire        send = credit_available && (!empty || incoming);
  wire        bypass = send && empty;
  wire [92:0] arriving = write_first ? data_first : data_second;

  wire        push_first = both || (incoming && !bypass);
  wire        push_second = both && !bypass;
  wire [92:0] push_data = (write_first && !bypass) ? data_first : data_second;

  tsd_pair_fifo #(
    .WIDTH        (93),
    .ADDRESS_BITS (2)
  ) u_fifo (
    .core_clk    (core_clk),
    .reset_n     (reset_n),
    .push_first  (push_first),
    .push_second (push_second),
    .data_first  (push_data),
    .data_second (data_second),
    .pop         (send && !empty),
    .empty       (empty),
    .head        (head),
    .room_one    (room_one),
    .room_two    (room_two)
  );

  // LINK CREDITS
  tsd_credit_counter u_credit (
    .core_clk  (core_clk),
    .reset_n   (reset_n),
    .credit_in (slice_credit),
    .spend     (send),
    .available (credit_available)
  );

  // LINK REGISTER
  always @(posedge core_clk) begin
    if (!reset_n)
      link_valid <= 1'b0;
    else
      link_valid <= send;
  end

  always @(posedge core_clk) begin
    if (send)
      link_data <= empty ? arriving : head;
  end

endmodule
