// Pending table with parking order, replay choice and two acknowledgment ports.
module tsd_slice_pending_table #(
  parameter PENDING_ENTRIES = 24
) (
  input  wire                         clk,
  input  wire                         reset_n,
  input  wire                         scan_en,

  input  wire                         ack_valid,
  input  wire [31:0]                  ack_data,

  output wire [PENDING_ENTRIES-1:0]   busy,
  output wire [8*PENDING_ENTRIES-1:0] busy_set,
  output wire                         any_free,
  output reg  [4:0]                   free_index,

  input  wire                         allocate,
  input  wire                         park,
  input  wire [91:0]                  allocate_request,
  input  wire [PENDING_ENTRIES-1:0]   park_depends,

  output wire                         replay_valid,
  output reg  [4:0]                   replay_index,
  output reg  [91:0]                  replay_request,
  input  wire                         replay,

  input  wire                         resolve,
  input  wire [4:0]                   resolve_entry,
  input  wire                         resolve_send,
  input  wire [6:0]                   resolve_count,
  input  wire                         resolve_reports,

  output wire                         completion_ready,
  output reg  [13:0]                  completion_txn,
  input  wire                         completion_taken,

  output reg  [1:0]                   ack_drops,
  output reg  [4:0]                   pending_used
);

  localparam N = PENDING_ENTRIES;

  // ACKNOWLEDGMENT PIN REGISTER
  // Only the entry and count fields are kept. The top filters the epoch,
  // and the slice field has already chosen this slice.
  reg       ack_present;
  reg [4:0] ack_entry0;
  reg [6:0] ack_count0;
  reg [4:0] ack_entry1;
  reg [6:0] ack_count1;

  wire unused_ack_tag = ^{ack_data[24:21], ack_data[8:5]};

  always @(posedge clk) begin
    if (!reset_n)
      ack_present <= 1'b0;
    else
      ack_present <= ack_valid;
  end

  always @(posedge clk) begin
    ack_entry0 <= ack_data[4:0];
    ack_count0 <= ack_data[15:9];
    ack_entry1 <= ack_data[20:16];
    ack_count1 <= ack_data[31:25];
  end

  wire       record0 = ack_present && ack_count0 != 7'd0;
  wire       record1 = ack_present && ack_count1 != 7'd0;
  wire [7:0] ack_count_sum = {1'b0, ack_count0} + {1'b0, ack_count1};

  // ENTRIES
  wire [N-1:0]    free;
  wire [N-1:0]    parked;
  wire [N-1:0]    completing;
  wire [N-1:0]    freeing;
  wire [N-1:0]    taken0;
  wire [N-1:0]    taken1;
  wire [N-1:0]    allocate_entry;
  wire [N-1:0]    park_entry;
  wire [N-1:0]    replay_entry;
  wire [N-1:0]    complete_entry;
  wire [92*N-1:0] requests;

  reg  [N-1:0] free_pick;
  wire [N-1:0] replay_pick;
  reg  [N-1:0] completion_pick;

  genvar i;
  generate
    for (i = 0; i < N; i = i + 1) begin : gen_entry
      localparam [4:0] INDEX = i;

      assign allocate_entry[i] = allocate && free_pick[i];
      assign park_entry[i] = allocate_entry[i] && park;
      assign replay_entry[i] = replay && replay_pick[i];
      assign complete_entry[i] = completion_taken && completion_pick[i];

      tsd_slice_pending_entry u_entry (
        .clk              (clk),
        .reset_n          (reset_n),
        .scan_en          (scan_en),
        .allocate         (allocate_entry[i]),
        .park             (park),
        .allocate_request (allocate_request),
        .replay           (replay_entry[i]),
        .resolve          (resolve && resolve_entry == INDEX),
        .resolve_send     (resolve_send),
        .resolve_count    (resolve_count),
        .resolve_reports  (resolve_reports),
        .ack_select0      (record0 && ack_entry0 == INDEX),
        .ack_select1      (record1 && ack_entry1 == INDEX),
        .ack_count0       (ack_count0),
        .ack_count1       (ack_count1),
        .ack_count_sum    (ack_count_sum),
        .ack_taken0       (taken0[i]),
        .ack_taken1       (taken1[i]),
        .complete         (complete_entry[i]),
        .free             (free[i]),
        .parked           (parked[i]),
        .completing       (completing[i]),
        .freeing          (freeing[i]),
        .request          (requests[92*i +: 92])
      );

      assign busy_set[8*i +: 8] = requests[92*i+38 +: 8];
    end
  endgenerate

  assign busy = ~free;
  assign any_free = |free;

  // DEPENDENCIES
  // A parked entry waits for every entry of its set that was busy when it
  // parked. A column clears when its entry is freed, so a later occupant of
  // that entry is never waited for.
  wire [N-1:0] replayable;

  genvar row;
  generate
    for (row = 0; row < N; row = row + 1) begin : gen_depends
      reg [N-1:0] depends;

      always @(posedge clk) begin
        if (park_entry[row])
          depends <= park_depends & ~freeing;
        else
          depends <= depends & ~freeing;
      end

      assign replayable[row] = parked[row] && depends == {N{1'b0}};
    end
  endgenerate

  // PARKING ORDER
  // older[j*N+i] is set when entry j parked before entry i. One register is
  // kept for each pair, and an entry that parks is younger than all others.
  wire [N*N-1:0] older;

  genvar first;
  genvar second;
  generate
    for (first = 0; first < N; first = first + 1) begin : gen_order_row
      assign older[first*N+first] = 1'b0;

      for (second = first + 1; second < N; second = second + 1) begin : gen_order_pair
        reg first_older;

        always @(posedge clk) begin
          if (park_entry[second])
            first_older <= 1'b1;
          else if (park_entry[first])
            first_older <= 1'b0;
        end

        assign older[first*N+second] = first_older;
        assign older[second*N+first] = !first_older;
      end
    end
  endgenerate

  // OLDEST REPLAYABLE ENTRY
  genvar candidate;
  genvar other;
  generate
    for (candidate = 0; candidate < N; candidate = candidate + 1) begin : gen_replay_pick
      wire [N-1:0] ahead;

      for (other = 0; other < N; other = other + 1) begin : gen_ahead
        assign ahead[other] = replayable[other] && older[other*N+candidate];
      end

      assign replay_pick[candidate] = replayable[candidate] && ahead == {N{1'b0}};
    end
  endgenerate

  assign replay_valid = |replayable;

  integer pick;

  always @(*) begin
    replay_index = 5'd0;
    replay_request = 92'd0;
    for (pick = 0; pick < N; pick = pick + 1) begin
      replay_index = replay_index | ({5{replay_pick[pick]}} & pick[4:0]);
      replay_request = replay_request | ({92{replay_pick[pick]}} & requests[92*pick +: 92]);
    end
  end

  // LOWEST FREE ENTRY
  integer slot;
  reg     lower_free;

  always @(*) begin
    lower_free = 1'b0;
    free_index = 5'd0;
    for (slot = 0; slot < N; slot = slot + 1) begin
      free_pick[slot] = free[slot] & ~lower_free;
      free_index = free_index | ({5{free_pick[slot]}} & slot[4:0]);
      lower_free = lower_free | free[slot];
    end
  end

  // COMPLETION CHOICE
  integer finished;
  reg     lower_completing;

  always @(*) begin
    lower_completing = 1'b0;
    completion_txn = 14'd0;
    for (finished = 0; finished < N; finished = finished + 1) begin
      completion_pick[finished] = completing[finished] & ~lower_completing;
      completion_txn = completion_txn | ({14{completion_pick[finished]}} & requests[92*finished+78 +: 14]);
      lower_completing = lower_completing | completing[finished];
    end
  end

  assign completion_ready = |completing;

  // COUNTERS
  integer entry;
  reg     accepted0;
  reg     accepted1;

  always @(*) begin
    accepted0 = 1'b0;
    accepted1 = 1'b0;
    for (entry = 0; entry < N; entry = entry + 1) begin
      accepted0 = accepted0 | taken0[entry];
      accepted1 = accepted1 | taken1[entry];
    end
  end

  wire [31:0] busy_padded = {{(32-N){1'b0}}, busy};
  wire [31:0] used1;
  wire [23:0] used2;
  wire [15:0] used3;
  wire [9:0]  used4;
  wire [4:0]  used;

  genvar bit_pair;
  generate
    for (bit_pair = 0; bit_pair < 16; bit_pair = bit_pair + 1) begin : gen_used1
      assign used1[2*bit_pair +: 2] = {1'b0, busy_padded[2*bit_pair]} + {1'b0, busy_padded[2*bit_pair+1]};
    end
    for (bit_pair = 0; bit_pair < 8; bit_pair = bit_pair + 1) begin : gen_used2
      assign used2[3*bit_pair +: 3] = {1'b0, used1[4*bit_pair +: 2]} + {1'b0, used1[4*bit_pair+2 +: 2]};
    end
    for (bit_pair = 0; bit_pair < 4; bit_pair = bit_pair + 1) begin : gen_used3
      assign used3[4*bit_pair +: 4] = {1'b0, used2[6*bit_pair +: 3]} + {1'b0, used2[6*bit_pair+3 +: 3]};
    end
    for (bit_pair = 0; bit_pair < 2; bit_pair = bit_pair + 1) begin : gen_used4
      assign used4[5*bit_pair +: 5] = {1'b0, used3[8*bit_pair +: 4]} + {1'b0, used3[8*bit_pair+4 +: 4]};
    end
  endgenerate

  assign used = used4[4:0] + used4[9:5];

  always @(posedge clk) begin
    if (!reset_n) begin
      ack_drops <= 2'd0;
      pending_used <= 5'd0;
    end else begin
      ack_drops <= {1'b0, record0 && !accepted0} + {1'b0, record1 && !accepted1};
      pending_used <= used;
    end
  end

endmodule
