// Tracker for broadcast invalidations and the start-up flush, entries 24 to 31.
module tsd_tracker (
  input  wire        core_clk,
  input  wire        reset_n,
  input  wire        flush_start,

  input  wire        write_first,
  input  wire        write_second,
  input  wire [84:0] request_first,
  input  wire [84:0] request_second,
  output reg         room_one,
  output reg         room_two,

  input  wire [1:0]  ack_valid,
  input  wire [5:0]  ack_entry,
  input  wire [13:0] ack_count,

  output wire        mc_valid,
  output wire [80:0] mc_payload,
  input  wire        mc_take,

  output wire        cpl_valid,
  output wire [13:0] cpl_txn,
  input  wire        cpl_take,

  output reg         flush_done,
  output reg  [3:0]  entries_in_use,
  output reg  [15:0] drops
);

  // A request is kept as {txn, vmid, asid, vpn, opcode}. The flush uses the
  // last entry (31) with opcode 6, and its tag carries slice 7.
  localparam [2:0] INVALIDATE     = 3'd3;
  localparam [2:0] INVALIDATE_AS  = 3'd4;
  localparam [2:0] INVALIDATE_ALL = 3'd6;
  localparam [7:0] FLUSH_ENTRY    = 8'h80;
  localparam [7:0] ALL_CORES      = 8'd64;

  reg  [84:0] request [0:7];
  reg  [6:0]  count [0:7];
  reg  [7:0]  sending;
  reg  [7:0]  waiting;
  reg  [7:0]  done;
  reg         flushing;

  wire [7:0] free = ~(sending | waiting | done);

  // ALLOCATION
  // Port 0's word takes the lowest free entry and port 1's the next one.
  wire [7:0] slot_first;
  wire [7:0] slot_second;

  tsd_pick_two #(
    .WIDTH (8)
  ) u_allocate (
    .request (free),
    .first   (slot_first),
    .second  (slot_second)
  );

  wire        any_write = write_first || write_second;
  wire        both_write = write_first && write_second;
  wire [7:0]  allocate_first = any_write ? slot_first : 8'd0;
  wire [7:0]  allocate_second = both_write ? slot_second : 8'd0;
  wire [84:0] word_first = write_first ? request_first : request_second;
  wire [7:0]  allocated = allocate_first | allocate_second | (flush_start ? FLUSH_ENTRY : 8'd0);

  // SEND SELECT
  wire [7:0] send_select = sending & ~(sending - 8'd1);
  wire [7:0] sent = mc_take ? send_select : 8'd0;

  reg [84:0] send_request;
  reg [13:0] done_txn;

  integer send_entry;

  always @(*) begin
    send_request = 85'd0;
    for (send_entry = 0; send_entry < 8; send_entry = send_entry + 1) begin
      send_request = send_request | ({85{send_select[send_entry]}} & request[send_entry]);
    end
  end

  wire [2:0]  send_opcode = send_request[2:0];
  wire [35:0] send_vpn = send_request[38:3];
  wire [15:0] send_asid = send_request[54:39];
  wire [15:0] send_vmid = send_request[70:55];
  wire [2:0]  send_index = {|send_select[7:4], |{send_select[7:6], send_select[3:2]}, |{send_select[7], send_select[5], send_select[3], send_select[1]}};
  wire        send_address = send_opcode == INVALIDATE;
  wire        send_asid_used = send_address || send_opcode == INVALIDATE_AS;
  wire        send_flush = send_opcode == INVALIDATE_ALL;

  assign mc_valid = |sending;
  assign mc_payload = {send_flush ? 3'd7 : 3'd0, 2'b11, send_index, send_flush ? 16'd0 : send_vmid, send_asid_used ? send_asid : 16'd0, send_address ? send_vpn : 36'd0, send_address ? 2'd3 : 2'd0, send_opcode};

  // ACKNOWLEDGMENT COUNT
  // Record 0 is applied before record 1. A record that names an entry not
  // waiting, or that would count past 64, is dropped, and an overcount ends
  // the entry as if it were complete.
  wire [7:0] first_drop;
  wire [7:0] second_drop;
  wire [7:0] completing;
  wire [6:0] count_next [0:7];

  genvar slot;
  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : gen_count
      localparam [2:0] INDEX = slot;
      wire       hit_first = ack_valid[0] && ack_entry[2:0] == INDEX;
      wire       hit_second = ack_valid[1] && ack_entry[5:3] == INDEX;
      wire [7:0] sum_first = {1'b0, count[slot]} + {1'b0, ack_count[6:0]};
      wire       first_applies = hit_first && waiting[slot];
      wire       first_ends = first_applies && sum_first >= ALL_CORES;
      wire       still_waiting = waiting[slot] && !first_ends;
      wire [6:0] count_middle = first_applies ? sum_first[6:0] : count[slot];
      wire [7:0] sum_second = {1'b0, count_middle} + {1'b0, ack_count[13:7]};
      wire       second_applies = hit_second && still_waiting;
      wire       second_ends = second_applies && sum_second >= ALL_CORES;

      assign first_drop[slot] = hit_first && (!waiting[slot] || sum_first > ALL_CORES);
      assign second_drop[slot] = hit_second && (!still_waiting || sum_second > ALL_CORES);
      assign completing[slot] = first_ends || second_ends;
      assign count_next[slot] = second_applies ? sum_second[6:0] : count_middle;
    end
  endgenerate

  // COMPLETION SELECT
  wire [7:0] done_select = done & ~(done - 8'd1);
  wire [7:0] retired = cpl_take ? done_select : 8'd0;

  integer done_entry;

  always @(*) begin
    done_txn = 14'd0;
    for (done_entry = 0; done_entry < 8; done_entry = done_entry + 1) begin
      done_txn = done_txn | ({14{done_select[done_entry]}} & request[done_entry][84:71]);
    end
  end

  assign cpl_valid = |done;
  assign cpl_txn = done_txn;

  // ENTRY STATE
  // The flush completes inside the tracker and sends no completion record.
  wire       flush_finish = flushing && completing[7];
  wire [7:0] flush_mask = flushing ? FLUSH_ENTRY : 8'd0;
  wire [7:0] sending_next = (sending & ~sent) | allocated;
  wire [7:0] waiting_next = (waiting & ~completing) | sent;
  wire [7:0] done_next = (done & ~retired) | (completing & ~flush_mask);
  wire [7:0] free_next = (free & ~allocated) | retired | (flush_finish ? FLUSH_ENTRY : 8'd0);
  wire [7:0] free_lowest;
  wire [7:0] free_second;

  tsd_pick_two #(
    .WIDTH (8)
  ) u_room (
    .request (free_next),
    .first   (free_lowest),
    .second  (free_second)
  );

  always @(posedge core_clk) begin
    if (!reset_n) begin
      sending <= 8'd0;
      waiting <= 8'd0;
      done <= 8'd0;
      flushing <= 1'b0;
      flush_done <= 1'b0;
      room_one <= 1'b1;
      room_two <= 1'b1;
    end else begin
      sending <= sending_next;
      waiting <= waiting_next;
      done <= done_next;
      room_one <= |free_lowest;
      room_two <= |free_second;
      if (flush_start)
        flushing <= 1'b1;
      else if (flush_finish)
        flushing <= 1'b0;
      if (flush_finish)
        flush_done <= 1'b1;
    end
  end

  // ENTRY DATA
  integer entry;

  always @(posedge core_clk) begin
    for (entry = 0; entry < 8; entry = entry + 1) begin
      if (allocate_first[entry])
        request[entry] <= word_first;
      else if (allocate_second[entry])
        request[entry] <= request_second;
      else if (flush_start && entry == 7)
        request[entry] <= {82'd0, INVALIDATE_ALL};
      if (allocated[entry])
        count[entry] <= 7'd0;
      else
        count[entry] <= count_next[entry];
    end
  end

  // STATUS
  reg [3:0] busy_count;
  integer   busy_entry;

  always @(*) begin
    busy_count = 4'd0;
    for (busy_entry = 0; busy_entry < 8; busy_entry = busy_entry + 1) begin
      busy_count = busy_count + {3'd0, !free[busy_entry]};
    end
  end

  wire [16:0] drop_sum = {1'b0, drops} + {16'd0, |first_drop} + {16'd0, |second_drop};

  always @(posedge core_clk) begin
    if (!reset_n) begin
      entries_in_use <= 4'd0;
      drops <= 16'd0;
    end else begin
      entries_in_use <= busy_count;
      if (drop_sum[16])
        drops <= 16'hffff;
      else
        drops <= drop_sum[15:0];
    end
  end

endmodule
