// S1 lookup stage: SRAM port control, tag compare, parity, way choice and new words.
module tsd_slice_lookup (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,

  input  wire         clearing,
  input  wire [7:0]   clear_set,
  input  wire         read_valid,
  input  wire [7:0]   read_set,

  input  wire         s1_valid,
  input  wire [1:0]   s1_kind,
  input  wire [5:0]   s1_core,
  input  wire [1:0]   s1_size,
  input  wire [27:0]  s1_page_tag,
  input  wire [7:0]   s1_set,
  input  wire [15:0]  s1_asid,
  input  wire [15:0]  s1_vmid,
  input  wire [13:0]  s1_txn,
  input  wire [4:0]   s1_entry,
  input  wire [2:0]   plru_bits,
  input  wire         error_inject,

  output wire [7:0]   sram_address,
  output wire [3:0]   tag_enable,
  output wire [3:0]   tag_write,
  output wire [255:0] tag_write_data,
  input  wire [255:0] tag_read_data,
  output wire [3:0]   sharer_enable,
  output wire [3:0]   sharer_write,
  output wire [255:0] sharer_write_data,
  input  wire [255:0] sharer_read_data,

  output wire         plru_write,
  output wire [7:0]   plru_write_set,
  output wire [2:0]   plru_write_bits,
  output wire         inject_used,

  input  wire         s2_hold,
  output reg          s2_valid,
  output reg  [1:0]   s2_kind,
  output reg  [13:0]  s2_txn,
  output reg  [4:0]   s2_entry,
  output reg  [63:0]  s2_mask,
  output reg          s2_failed,
  output reg  [2:0]   s2_failed_count,
  output reg  [61:0]  s2_translation,
  output reg  [7:0]   s2_set
);

  localparam [1:0] FILL = 2'd1;
  localparam [1:0] HINT = 2'd2;
  localparam [1:0] INVALIDATE = 2'd3;

  wire fill = s1_valid && s1_kind == FILL;
  wire hint = s1_valid && s1_kind == HINT;
  wire invalidate = s1_valid && s1_kind == INVALIDATE;

  wire [61:0] request_translation = {s1_size, s1_vmid, s1_asid, s1_page_tag};  // tag word below the valid bit
  wire [63:0] core_bit = 64'd1 << s1_core;

  // WAY COMPARE
  // A way fails when its tag word has odd parity, whether or not it is
  // valid.
  wire [3:0]  failed;
  wire [3:0]  hit;
  wire [3:0]  free;
  wire [3:0]  hint_empties;
  wire [63:0] tag [0:3];
  wire [63:0] sharers [0:3];

  genvar way;
  generate
    for (way = 0; way < 4; way = way + 1) begin : gen_compare
      assign tag[way] = tag_read_data[64*way +: 64];
      assign sharers[way] = sharer_read_data[64*way +: 64];
      assign failed[way] = s1_valid && ^tag[way];
      assign hit[way] = tag[way][62] && !(^tag[way]) && tag[way][61:0] == request_translation;
      assign free[way] = !tag[way][62] || ^tag[way];
      assign hint_empties[way] = (sharers[way] & ~core_bit) == 64'd0;
    end
  endgenerate

  wire any_hit = |hit;
  wire any_free = |free;
  wire any_failed = |failed;

  // WAY CHOICE
  // The lowest free way takes a missing fill, and a failed way counts as
  // free. Only a full set uses the pseudo-LRU victim.
  wire [3:0] first_free = {free[3] && free[2:0] == 3'd0, free[2] && free[1:0] == 2'd0, free[1] && !free[0], free[0]};
  wire [3:0] victim = {plru_bits[0] && plru_bits[2], plru_bits[0] && !plru_bits[2],
                       !plru_bits[0] && plru_bits[1], !plru_bits[0] && !plru_bits[1]};
  wire       evict = fill && !any_hit && !any_free;
  wire [3:0] place = (fill && !any_hit) ? (any_free ? first_free : victim) : 4'd0;
  wire [3:0] fill_hit = fill ? hit : 4'd0;
  wire [3:0] hint_hit = hint ? hit : 4'd0;
  wire [3:0] fill_way = place | fill_hit;

  // SRAM WRITES
  // Failed ways, invalidated hits and hits that lose their last sharer are
  // written to zero. A fill placed on a failed way writes its own tag.
  wire [3:0] clear_way = failed | (invalidate ? hit : 4'd0) | (hint_hit & hint_empties);
  wire [3:0] tag_update = place | clear_way;
  wire [3:0] sharer_update = tag_update | fill_hit | hint_hit;

  wire        new_parity = ^{1'b1, request_translation};
  wire [63:0] new_tag = {new_parity, 1'b1, request_translation};

  // Error injection inverts the parity bit of the lowest tag word written.
  wire [3:0] first_update = {tag_update[3] && tag_update[2:0] == 3'd0, tag_update[2] && tag_update[1:0] == 2'd0,
                             tag_update[1] && !tag_update[0], tag_update[0]};
  wire [3:0] inject_way = error_inject ? first_update : 4'd0;

  assign inject_used = |inject_way;

  generate
    for (way = 0; way < 4; way = way + 1) begin : gen_write
      assign tag_write_data[64*way +: 64] = (place[way] ? new_tag : 64'd0) ^ {inject_way[way], 63'd0};
      assign sharer_write_data[64*way +: 64] = fill_hit[way] ? (sharers[way] | core_bit) :
                                               place[way] ? core_bit :
                                               hint_hit[way] ? (sharers[way] & ~core_bit) :
                                               64'd0;
    end
  endgenerate

  // SRAM PORT
  // S1 owns the port in its own cycle. S0 reads only when S1 is empty.
  assign sram_address = s1_valid ? s1_set : clearing ? clear_set : read_set;
  assign tag_write = {4{clearing}} | tag_update;
  assign sharer_write = {4{clearing}} | sharer_update;
  assign tag_enable = {4{read_valid}} | tag_write;
  assign sharer_enable = {4{read_valid}} | sharer_write;

  // PSEUDO-LRU UPDATE
  assign plru_write = fill;
  assign plru_write_set = s1_set;
  assign plru_write_bits = {fill_way[2] || (plru_bits[2] && !fill_way[3]),
                            fill_way[0] || (plru_bits[1] && !fill_way[1]),
                            fill_way[0] || fill_way[1]};

  // MULTICAST MASK
  wire [3:0] send_way = failed | (invalidate ? hit : 4'd0) | (evict ? victim : 4'd0);

  wire [63:0] mask = ({64{send_way[0]}} & sharers[0]) | ({64{send_way[1]}} & sharers[1]) |
                     ({64{send_way[2]}} & sharers[2]) | ({64{send_way[3]}} & sharers[3]);

  wire [61:0] victim_translation = ({62{victim[0]}} & tag[0][61:0]) | ({62{victim[1]}} & tag[1][61:0]) |
                                   ({62{victim[2]}} & tag[2][61:0]) | ({62{victim[3]}} & tag[3][61:0]);

  // S2 REGISTER
  // A multicast waiting for a credit holds S2, and S0 starts nothing
  // meanwhile, so S1 is empty while S2 holds.
  wire s2_clk;

  tsd_clock_gate u_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always @(posedge clk) begin
    if (!reset_n)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid || s2_hold;
  end

  always @(posedge s2_clk) begin
    s2_kind <= s1_kind;
    s2_txn <= s1_txn;
    s2_entry <= s1_entry;
    s2_mask <= mask;
    s2_failed <= any_failed;
    s2_failed_count <= {2'd0, failed[0]} + {2'd0, failed[1]} + {2'd0, failed[2]} + {2'd0, failed[3]};
    s2_translation <= evict ? victim_translation : request_translation;
    s2_set <= s1_set;
  end

endmodule
