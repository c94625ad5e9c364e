// S0 accept stage: set match, entry reservation, parking and replay choice.
module tsd_slice_accept #(
  parameter PENDING_ENTRIES = 24
) (
  input  wire                         clk,
  input  wire                         reset_n,

  input  wire                         clearing,
  input  wire                         s2_ready,
  input  wire                         record_room,

  input  wire                         head_valid,
  input  wire [91:0]                  head_request,
  output wire                         pop,

  input  wire [PENDING_ENTRIES-1:0]   busy,
  input  wire [8*PENDING_ENTRIES-1:0] busy_set,
  input  wire                         any_free,
  input  wire [4:0]                   free_index,
  output wire                         allocate,
  output wire                         park,
  output wire [PENDING_ENTRIES-1:0]   park_depends,

  input  wire                         replay_valid,
  input  wire [4:0]                   replay_index,
  input  wire [91:0]                  replay_request,
  output wire                         replay,

  output wire                         read_valid,
  output wire [7:0]                   read_set,

  output reg                          s1_valid,
  output reg  [1:0]                   s1_kind,
  output reg  [5:0]                   s1_core,
  output reg  [1:0]                   s1_size,
  output reg  [27:0]                  s1_page_tag,
  output reg  [7:0]                   s1_set,
  output reg  [15:0]                  s1_asid,
  output reg  [15:0]                  s1_vmid,
  output reg  [13:0]                  s1_txn,
  output reg  [4:0]                   s1_entry
);

  localparam N = PENDING_ENTRIES;

  localparam [1:0] HINT = 2'd2;

  // SET MATCH
  wire [7:0] head_set = head_request[45:38];
  wire       head_hint = head_request[1:0] == HINT;

  genvar i;
  generate
    for (i = 0; i < N; i = i + 1) begin : gen_match
      assign park_depends[i] = busy[i] && busy_set[8*i +: 8] == head_set;
    end
  endgenerate

  wire set_match = |park_depends;

  // ACCEPT DECISION
  // The SRAMs are written at the end of S1, so S0 reads them at most every
  // second cycle. A fill or invalidation also needs room for its completion
  // record.
  wire sram_ready = !clearing && !s1_valid && s2_ready;
  wire replay_go = sram_ready && replay_valid && record_room;
  wire head_park = head_valid && !head_hint && set_match && any_free;
  wire head_go = sram_ready && !replay_go && head_valid && any_free &&
                 (head_hint || (!set_match && record_room));

  assign allocate = head_park || head_go;
  assign park = head_park;
  assign pop = allocate;
  assign replay = replay_go;

  // SRAM READ
  wire [91:0] chosen = replay_go ? replay_request : head_request;

  assign read_valid = replay_go || head_go;
  assign read_set = chosen[45:38];

  // S1 REGISTER
  always @(posedge clk) begin
    if (!reset_n)
      s1_valid <= 1'b0;
    else
      s1_valid <= read_valid;
  end

  always @(posedge clk) begin
    s1_kind <= chosen[1:0];
    s1_core <= chosen[7:2];
    s1_size <= chosen[9:8];
    s1_page_tag <= chosen[37:10];
    s1_set <= chosen[45:38];
    s1_asid <= chosen[61:46];
    s1_vmid <= chosen[77:62];
    s1_txn <= chosen[91:78];
    s1_entry <= replay_go ? replay_index : free_index;
  end

endmodule
