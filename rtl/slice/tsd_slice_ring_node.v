// Configuration ring node with the slice registers.
module tsd_slice_ring_node (
  input  wire        clk,
  input  wire        reset_n,

  input  wire [34:0] cfg_in,
  output reg  [34:0] cfg_out,

  input  wire [1:0]  ack_drops,
  input  wire [2:0]  parity_errors,
  input  wire [4:0]  pending_used,
  input  wire        inject_used,
  output reg         error_inject
);

  localparam [1:0] COMMAND = 2'd1;
  localparam [1:0] ILLEGAL = 2'd3;
  localparam [5:0] BROADCAST = 6'd63;

  reg [5:0]  address;
  reg [15:0] ack_drop_count;
  reg [15:0] parity_error_count;

  // PIN REGISTER
  // Only the type is reset, so that the first word after reset is an empty
  // slot.
  reg [1:0]  word_type;
  reg        word_parity;
  reg [31:0] word;

  always @(posedge clk) begin
    if (!reset_n)
      word_type <= 2'd0;
    else
      word_type <= cfg_in[33:32];
  end

  always @(posedge clk) begin
    word_parity <= cfg_in[34];
    word <= cfg_in[31:0];
  end

  // RECEIVED WORD
  wire [5:0]  target = word[31:26];
  wire [7:0]  token = word[25:18];
  wire        error = word[16];
  wire [15:0] argument = word[15:0];

  wire bad = ^{word_parity, word_type, word} || word_type == ILLEGAL;
  wire command = !bad && word_type == COMMAND && !error;
  wire selected = target == address || target == BROADCAST;

  wire enumerate = command && token == 8'h01;
  wire read = command && selected && token[7:2] == 6'b000100;
  wire write = command && selected && token == 8'h23;

  reg [15:0] register_value;

  always @(*) begin
    case (token[1:0])
      2'd0:    register_value = ack_drop_count;
      2'd1:    register_value = parity_error_count;
      2'd2:    register_value = {11'd0, pending_used};
      default: register_value = {15'd0, error_inject};
    endcase
  end

  // PASSED WORD
  reg [31:0] data;

  always @(*) begin
    if (bad)
      data = {word[31:17], 1'b1, 16'he001};
    else if (enumerate)
      data = {word[31:18], 1'b1, error, argument + 16'd1};
    else if (read)
      data = {word[31:18], 1'b1, error, register_value};
    else if (write)
      data = {word[31:18], 1'b1, error, argument};
    else
      data = word[31:0];
  end

  wire [1:0] passed_type = bad ? COMMAND : word_type;

  always @(posedge clk) begin
    if (!reset_n)
      cfg_out <= 35'd0;
    else
      cfg_out <= {^{passed_type, data}, passed_type, data};
  end

  // REGISTERS
  wire [16:0] ack_drop_sum = {1'b0, ack_drop_count} + {15'd0, ack_drops};
  wire [16:0] parity_error_sum = {1'b0, parity_error_count} + {14'd0, parity_errors};

  always @(posedge clk) begin
    if (!reset_n) begin
      address <= BROADCAST;
      ack_drop_count <= 16'd0;
      parity_error_count <= 16'd0;
      error_inject <= 1'b0;
    end else begin
      if (enumerate)
        address <= argument[5:0];
      ack_drop_count <= ack_drop_sum[16] ? 16'hffff : ack_drop_sum[15:0];
      parity_error_count <= parity_error_sum[16] ? 16'hffff : parity_error_sum[15:0];
      if (write)
        error_inject <= argument[0];
      else if (inject_used)
        error_inject <= 1'b0;
    end
  end

endmodule
