// Flop FIFO that takes two writes and one read per cycle.
module tsd_pair_fifo #(
  parameter WIDTH        = 93,
  parameter ADDRESS_BITS = 3
) (
  input  wire             core_clk,
  input  wire             reset_n,
  input  wire             push_first,
  input  wire             push_second,
  input  wire [WIDTH-1:0] data_first,
  input  wire [WIDTH-1:0] data_second,
  input  wire             pop,
  output wire             empty,
  output wire [WIDTH-1:0] head,
  output reg              room_one,
  output reg              room_two
);

  localparam DEPTH = 1 << ADDRESS_BITS;
  localparam [ADDRESS_BITS:0] LAST_ONE = DEPTH - 1;
  localparam [ADDRESS_BITS:0] LAST_TWO = DEPTH - 2;

  reg  [WIDTH-1:0]        entries [0:DEPTH-1];
  reg  [ADDRESS_BITS-1:0] write_pointer;
  reg  [ADDRESS_BITS-1:0] read_pointer;
  reg  [ADDRESS_BITS:0]   used;
  wire [ADDRESS_BITS-1:0] write_next = write_pointer + 1'b1;
  wire [ADDRESS_BITS:0]   used_next = used + {{ADDRESS_BITS{1'b0}}, push_first} + {{ADDRESS_BITS{1'b0}}, push_second} - {{ADDRESS_BITS{1'b0}}, pop};

  // BANK DATA
  // Two writes always land in entries of opposite parity, so each entry
  // needs only its bank's word and no per-entry select.
  wire [WIDTH-1:0] even_data = write_pointer[0] ? data_second : data_first;
  wire [WIDTH-1:0] odd_data = write_pointer[0] ? data_first : data_second;

  integer slot;

  always @(posedge core_clk) begin
    for (slot = 0; slot < DEPTH; slot = slot + 1) begin
      if ((push_first && write_pointer == slot[ADDRESS_BITS-1:0]) || (push_second && write_next == slot[ADDRESS_BITS-1:0]))
        entries[slot] <= slot[0] ? odd_data : even_data;
    end
  end

  // POINTERS
  always @(posedge core_clk) begin
    if (!reset_n) begin
      write_pointer <= {ADDRESS_BITS{1'b0}};
      read_pointer <= {ADDRESS_BITS{1'b0}};
      used <= {(ADDRESS_BITS+1){1'b0}};
      room_one <= 1'b1;
      room_two <= 1'b1;
    end else begin
      if (push_first && push_second)
        write_pointer <= write_pointer + 2'd2;
      else if (push_first)
        write_pointer <= write_next;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      used <= used_next;
      room_one <= (used_next <= LAST_ONE);
      room_two <= (used_next <= LAST_TWO);
    end
  end

  assign empty = used == {(ADDRESS_BITS+1){1'b0}};
  assign head = entries[read_pointer];

endmodule
