// Request port register and eight-word buffer with its routing decode.
module tsd_request_buffer (
  input  wire        core_clk,
  input  wire        reset_n,
  input  wire        in_valid,
  input  wire [92:0] in_data,
  input  wire        take,
  output wire        head_valid,
  output wire [92:0] head_data,
  output wire [9:0]  head_destination
);

  // The port register is the eighth word. It holds its word only when the
  // seven stored words are all waiting, and then the sender has no credit.
  localparam [2:0] STORED = 3'd7;
  localparam [2:0] LAST_SLOT = 3'd6;

  reg         port_valid;
  reg  [92:0] port_data;
  wire [9:0]  port_destination;

  reg  [102:0] entries [0:6];
  reg  [2:0]   write_pointer;
  reg  [2:0]   read_pointer;
  reg  [2:0]   used;

  wire stored = used != 3'd0;
  wire take_port = take && !stored;
  wire pop = take && stored;
  wire move = port_valid && !take_port && (used != STORED || pop);

  // PORT REGISTER
  always @(posedge core_clk) begin
    if (!reset_n)
      port_valid <= 1'b0;
    else
      port_valid <= in_valid || (port_valid && !take_port && !move);
  end

  always @(posedge core_clk) begin
    if (in_valid)
      port_data <= in_data;
  end

  tsd_request_hash u_hash (
    .opcode      (port_data[2:0]),
    .size        (port_data[10:9]),
    .vpn         (port_data[46:11]),
    .destination (port_destination)
  );

  // STORAGE
  always @(posedge core_clk) begin
    if (move)
      entries[write_pointer] <= {port_destination, port_data};
  end

  always @(posedge core_clk) begin
    if (!reset_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      used <= 3'd0;
    end else begin
      if (move)
        write_pointer <= (write_pointer == LAST_SLOT) ? 3'd0 : write_pointer + 3'd1;
      if (pop)
        read_pointer <= (read_pointer == LAST_SLOT) ? 3'd0 : read_pointer + 3'd1;
      if (move && !pop)
        used <= used + 3'd1;
      else if (pop && !move)
        used <= used - 3'd1;
    end
  end

  // HEAD
  wire [102:0] stored_head = entries[read_pointer];

  assign head_valid = stored || port_valid;
  assign head_data = stored ? stored_head[92:0] : port_data;
  assign head_destination = stored ? stored_head[102:93] : port_destination;

endmodule
