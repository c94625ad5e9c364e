// Core-domain registers behind the crossing.
module tsd_register_block (
  input  wire        core_clk,
  input  wire        reset_n,
  input  wire        access,
  input  wire        access_write,
  input  wire [1:0]  access_index,
  input  wire [31:0] access_write_data,
  output reg         complete,
  output reg  [31:0] read_data,

  output wire        command_start,
  output wire [31:0] command_word,
  input  wire        command_done,
  input  wire [31:0] ring_result,

  input  wire [15:0] ack_stale,
  input  wire        epoch,
  input  wire        flush_done,
  input  wire        dir_ready,
  input  wire [3:0]  tracker_in_use,
  input  wire [15:0] tracker_drops
);

  // Index is address bits [3:2] of offsets 0x010 to 0x01C.
  localparam [1:0] RING_CMD    = 2'd0;
  localparam [1:0] RING_RESULT = 2'd1;
  localparam [1:0] ACK_STALE   = 2'd2;

  reg ring_busy;

  // RING COMMAND
  // A write to RING_CMD completes only when the word is back round the
  // ring. Writes to the read-only registers are ignored.
  assign command_start = access && access_write && access_index == RING_CMD;
  assign command_word = access_write_data;

  always @(posedge core_clk) begin
    if (!reset_n) begin
      ring_busy <= 1'b0;
      complete <= 1'b0;
    end else begin
      if (command_start)
        ring_busy <= 1'b1;
      else if (command_done)
        ring_busy <= 1'b0;
      complete <= (access && !command_start) || (ring_busy && command_done);
    end
  end

  // READ DATA
  wire [31:0] dir_status = {tracker_drops, 4'd0, tracker_in_use, 5'd0, dir_ready, flush_done, epoch};

  always @(posedge core_clk) begin
    if (access) begin
      case (access_index)
        RING_CMD:    read_data <= 32'd0;
        RING_RESULT: read_data <= ring_result;
        ACK_STALE:   read_data <= {16'd0, ack_stale};
        default:     read_data <= dir_status;
      endcase
    end
  end

endmodule
