// S2 multicast builder: acknowledgment count, multicast word and request outcome.
module tsd_slice_multicast (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,

  input  wire         s2_valid,
  input  wire [1:0]   s2_kind,
  input  wire [13:0]  s2_txn,
  input  wire [4:0]   s2_entry,
  input  wire [63:0]  s2_mask,
  input  wire         s2_failed,
  input  wire [2:0]   s2_failed_count,
  input  wire [61:0]  s2_translation,
  input  wire [7:0]   s2_set,
  output wire         s2_hold,
  output wire         s2_ready,

  output reg          mc_valid,
  output reg  [141:0] mc_data,
  input  wire         mc_credit,

  output wire         resolve,
  output wire [4:0]   resolve_entry,
  output wire         resolve_send,
  output wire [6:0]   resolve_count,
  output wire         resolve_reports,

  output wire         record_valid,
  output wire [15:0]  record,
  output wire [2:0]   parity_errors
);

  localparam [1:0] FILL = 2'd1;
  localparam [1:0] INVALIDATE = 2'd3;

  wire fill = s2_kind == FILL;
  wire invalidate = s2_kind == INVALIDATE;

  // POPULATION COUNT
  wire [63:0] sum1;
  wire [47:0] sum2;
  wire [31:0] sum3;
  wire [19:0] sum4;
  wire [11:0] sum5;
  wire [6:0]  count;

  genvar i;
  generate
    for (i = 0; i < 32; i = i + 1) begin : gen_sum1
      assign sum1[2*i +: 2] = {1'b0, s2_mask[2*i]} + {1'b0, s2_mask[2*i+1]};
    end
    for (i = 0; i < 16; i = i + 1) begin : gen_sum2
      assign sum2[3*i +: 3] = {1'b0, sum1[4*i +: 2]} + {1'b0, sum1[4*i+2 +: 2]};
    end
    for (i = 0; i < 8; i = i + 1) begin : gen_sum3
      assign sum3[4*i +: 4] = {1'b0, sum2[6*i +: 3]} + {1'b0, sum2[6*i+3 +: 3]};
    end
    for (i = 0; i < 4; i = i + 1) begin : gen_sum4
      assign sum4[5*i +: 5] = {1'b0, sum3[8*i +: 4]} + {1'b0, sum3[8*i+4 +: 4]};
    end
    for (i = 0; i < 2; i = i + 1) begin : gen_sum5
      assign sum5[6*i +: 6] = {1'b0, sum4[10*i +: 5]} + {1'b0, sum4[10*i+5 +: 5]};
    end
  endgenerate

  assign count = {1'b0, sum5[5:0]} + {1'b0, sum5[11:6]};

  // A word with an empty mask would never be acknowledged, so none is sent.
  wire send = s2_mask != 64'd0;

  // PAYLOAD
  wire [27:0] page_tag = s2_translation[27:0];
  wire [15:0] asid = s2_translation[43:28];
  wire [15:0] vmid = s2_translation[59:44];
  wire [1:0]  size = s2_translation[61:60];
  wire [7:0]  page_low = s2_set ^ page_tag[7:0] ^ page_tag[15:8] ^ page_tag[23:16] ^ {page_tag[27:24], page_tag[27:24]} ^ {page_tag[0], 7'd0};
  wire [35:0] page = {page_tag, page_low};

  reg [35:0] vpn;

  always @(*) begin
    case (size)
      2'd0:    vpn = page;
      2'd1:    vpn = {page[26:0], 9'd0};
      default: vpn = {page[17:0], 18'd0};
    endcase
  end

  // A parity failure turns the word into invalidate-all, which carries no
  // translation.
  wire [2:0]  opcode = s2_failed ? 3'd6 : 3'd3;
  wire [69:0] translation = s2_failed ? 70'd0 : {vmid, asid, vpn, size};
  wire [77:0] payload = {s2_entry, translation, opcode};

  // MULTICAST CREDITS
  reg       credit_pin;
  reg [3:0] credits;

  // A credit can be spent while its pulse is still in the pin register,
  // which keeps the loop through the top's two-entry staging at four cycles.
  wire credit_held = credits != 4'd0 || credit_pin;
  wire leave = s2_valid && (!send || credit_held);
  wire issue = s2_valid && send && credit_held;

  always @(posedge clk) begin
    if (!reset_n) begin
      credit_pin <= 1'b0;
      credits <= 4'd0;
    end else begin
      credit_pin <= mc_credit;
      credits <= credits + {3'd0, credit_pin} - {3'd0, issue};
    end
  end

  // S0 starts a request only when S2 is empty or leaves in this cycle.
  assign s2_hold = s2_valid && !leave;
  assign s2_ready = !s2_hold;

  // OUTPUT REGISTER
  wire data_clk;

  tsd_clock_gate u_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk) begin
    mc_data <= {s2_mask, payload};
  end

  always @(posedge clk) begin
    if (!reset_n)
      mc_valid <= 1'b0;
    else
      mc_valid <= issue;
  end

  // OUTCOME
  assign resolve = leave;
  assign resolve_entry = s2_entry;
  assign resolve_send = send;
  assign resolve_count = count;
  assign resolve_reports = invalidate;

  assign record_valid = leave && (fill || (invalidate && !send));
  assign record = {fill ? 2'd2 : 2'd1, s2_txn};
  assign parity_errors = leave ? s2_failed_count : 3'd0;

endmodule
