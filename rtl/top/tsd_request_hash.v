// Destination of a request word: its slice, the tracker or refusal.
module tsd_request_hash (
  input  wire [2:0]  opcode,
  input  wire [1:0]  size,
  input  wire [35:0] vpn,
  output wire [9:0]  destination
);

  localparam [2:0] FILL          = 3'd1;
  localparam [2:0] HINT          = 3'd2;
  localparam [2:0] INVALIDATE    = 3'd3;
  localparam [2:0] INVALIDATE_AS = 3'd4;
  localparam [2:0] INVALIDATE_VM = 3'd5;
  localparam [1:0] SIZE_UNKNOWN  = 2'd3;

  // SLICE FOLD PER PAGE SIZE
  // The fold is taken for all three alignments at once and the size selects
  // the result, which keeps the size decode off the XOR tree.
  wire [2:0] fold_4k = vpn[2:0] ^ vpn[5:3] ^ vpn[8:6] ^ vpn[11:9] ^ vpn[14:12] ^ vpn[17:15] ^ vpn[20:18] ^ vpn[23:21] ^ vpn[26:24] ^ vpn[29:27] ^ vpn[32:30] ^ vpn[35:33];
  wire [2:0] fold_2m = vpn[11:9] ^ vpn[14:12] ^ vpn[17:15] ^ vpn[20:18] ^ vpn[23:21] ^ vpn[26:24] ^ vpn[29:27] ^ vpn[32:30] ^ vpn[35:33];
  wire [2:0] fold_1g = vpn[20:18] ^ vpn[23:21] ^ vpn[26:24] ^ vpn[29:27] ^ vpn[32:30] ^ vpn[35:33];

  reg [2:0] slice;

  always @(*) begin
    case (size)
      2'd0:    slice = fold_4k;
      2'd1:    slice = fold_2m;
      default: slice = fold_1g;
    endcase
  end

  // CLASS
  wire to_slice = ((opcode == FILL || opcode == HINT || opcode == INVALIDATE) && size != SIZE_UNKNOWN);
  wire to_tracker = (opcode == INVALIDATE && size == SIZE_UNKNOWN) || opcode == INVALIDATE_AS || opcode == INVALIDATE_VM;
  wire refused = !to_slice && !to_tracker;

  wire [7:0] slice_select = 8'd1 << slice;

  assign destination = {refused, to_tracker, to_slice ? slice_select : 8'd0};

endmodule
