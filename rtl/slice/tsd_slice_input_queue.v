// Slice request pin register and four-word input queue with bypass.
module tsd_slice_input_queue (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        scan_en,

  input  wire        req_valid,
  input  wire [92:0] req_data,
  output reg         req_credit,

  input  wire        start,
  input  wire        pop,
  output wire        head_valid,
  output wire [91:0] head_request
);

  // Request layout inside the slice: [1:0] kind (1 fill, 2 hint, 3
  // invalidation), [7:2] core, [9:8] size, [37:10] page tag, [45:38] set,
  // [61:46] asid, [77:62] vmid, [91:78] txn.

  // PIN REGISTER
  reg        pin_valid;
  reg [92:0] pin_data;

  always @(posedge clk) begin
    if (!reset_n)
      pin_valid <= 1'b0;
    else
      pin_valid <= req_valid;
  end

  always @(posedge clk) begin
    pin_data <= req_data;
  end

  // PAGE NUMBER AND SET INDEX
  wire [2:0]  opcode = pin_data[2:0];
  wire [5:0]  core = pin_data[8:3];
  wire [1:0]  size = pin_data[10:9];
  wire [35:0] vpn = pin_data[46:11];
  wire [15:0] asid = pin_data[62:47];
  wire [15:0] vmid = pin_data[78:63];
  wire [13:0] txn = pin_data[92:79];

  reg [35:0] page;

  always @(*) begin
    case (size)
      2'd0:    page = vpn;
      2'd1:    page = {9'd0, vpn[35:9]};
      default: page = {18'd0, vpn[35:18]};
    endcase
  end

  // page[8] and page[35:32] enter twice, so that the slice number and the
  // set index stay independent at every page size (Page number, slice and
  // set).
  wire [7:0] set = page[7:0] ^ page[15:8] ^ page[23:16] ^ page[31:24] ^ {page[35:32], page[35:32]} ^ {page[8], 7'd0};

  wire is_fill = opcode == 3'd1;
  wire is_hint = opcode == 3'd2;
  wire [1:0] kind = {!is_fill, !is_hint};

  wire [91:0] pin_request = {txn, vmid, asid, set, page[35:8], size, core, kind};

  // QUEUE
  reg [91:0] entry0;
  reg [91:0] entry1;
  reg [91:0] entry2;
  reg [91:0] entry3;
  reg [1:0]  write_pointer;
  reg [1:0]  read_pointer;
  reg [2:0]  used;

  wire empty = used == 3'd0;
  wire push = pin_valid && !(empty && pop);

  always @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      used <= 3'd0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 2'd1;
      if (pop && !empty)
        read_pointer <= read_pointer + 2'd1;
      if (push && !(pop && !empty))
        used <= used + 3'd1;
      else if (!push && pop && !empty)
        used <= used - 3'd1;
    end
  end

  wire [3:0] load;
  wire [3:0] entry_clk;

  assign load[0] = push && write_pointer == 2'd0;
  assign load[1] = push && write_pointer == 2'd1;
  assign load[2] = push && write_pointer == 2'd2;
  assign load[3] = push && write_pointer == 2'd3;

  tsd_clock_gate u_gate0 (.clk(clk), .enable(load[0]), .test_enable(scan_en), .gated_clk(entry_clk[0]));
  tsd_clock_gate u_gate1 (.clk(clk), .enable(load[1]), .test_enable(scan_en), .gated_clk(entry_clk[1]));
  tsd_clock_gate u_gate2 (.clk(clk), .enable(load[2]), .test_enable(scan_en), .gated_clk(entry_clk[2]));
  tsd_clock_gate u_gate3 (.clk(clk), .enable(load[3]), .test_enable(scan_en), .gated_clk(entry_clk[3]));

  always @(posedge entry_clk[0]) entry0 <= pin_request;
  always @(posedge entry_clk[1]) entry1 <= pin_request;
  always @(posedge entry_clk[2]) entry2 <= pin_request;
  always @(posedge entry_clk[3]) entry3 <= pin_request;

  reg [91:0] stored_head;

  always @(*) begin
    case (read_pointer)
      2'd0:    stored_head = entry0;
      2'd1:    stored_head = entry1;
      2'd2:    stored_head = entry2;
      default: stored_head = entry3;
    endcase
  end

  // An empty queue hands the pin register straight to S0.
  assign head_valid = !empty || pin_valid;
  assign head_request = empty ? pin_request : stored_head;

  // CREDIT RETURN
  reg [2:0] credits_owed;

  always @(posedge clk) begin
    if (!reset_n) begin
      req_credit <= 1'b0;
      credits_owed <= 3'd0;
    end else begin
      req_credit <= pop || credits_owed != 3'd0;
      if (start)
        credits_owed <= 3'd4;
      else if (!pop && credits_owed != 3'd0)
        credits_owed <= credits_owed - 3'd1;
    end
  end

endmodule
