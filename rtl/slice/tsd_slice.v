// Directory slice partition: 256 sets of 4 ways with its pending table and links.
module tsd_slice #(
  parameter PENDING_ENTRIES = 24
) (
  input  wire         core_clk,
  input  wire         core_rst_n,

  input  wire         req_valid,
  input  wire [92:0]  req_data,
  output wire         req_credit,

  output wire         mc_valid,
  output wire [141:0] mc_data,
  input  wire         mc_credit,

  input  wire         ack_valid,
  input  wire [31:0]  ack_data,

  output wire         cpl_valid,
  output wire [15:0]  cpl_data,
  input  wire         cpl_credit,

  input  wire [34:0]  cfg_in,
  output wire [34:0]  cfg_out,

  input  wire         scan_en,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out
);

  localparam N = PENDING_ENTRIES;

  // RESET
  reg reset_n;

  always @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  // SCAN
  // The chains are stitched in the layout.
  assign scan_out = 8'd0;

  wire unused_scan_in = ^scan_in;

  // START-UP CLEAR
  wire       clearing;
  wire [7:0] clear_set;
  wire       clear_finish;

  tsd_slice_clear u_clear (
    .clk       (core_clk),
    .reset_n   (reset_n),
    .clearing  (clearing),
    .clear_set (clear_set),
    .finish    (clear_finish)
  );

  // INPUT QUEUE
  wire        head_valid;
  wire [91:0] head_request;
  wire        pop;

  tsd_slice_input_queue u_input_queue (
    .clk          (core_clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .req_valid    (req_valid),
    .req_data     (req_data),
    .req_credit   (req_credit),
    .start        (clear_finish),
    .pop          (pop),
    .head_valid   (head_valid),
    .head_request (head_request)
  );

  // PENDING TABLE
  wire [N-1:0]   busy;
  wire [8*N-1:0] busy_set;
  wire           any_free;
  wire [4:0]     free_index;
  wire           allocate;
  wire           park;
  wire [N-1:0]   park_depends;
  wire           replay_valid;
  wire [4:0]     replay_index;
  wire [91:0]    replay_request;
  wire           replay;
  wire           resolve;
  wire [4:0]     resolve_entry;
  wire           resolve_send;
  wire [6:0]     resolve_count;
  wire           resolve_reports;
  wire           completion_ready;
  wire [13:0]    completion_txn;
  wire           completion_taken;
  wire [1:0]     ack_drops;
  wire [4:0]     pending_used;

  tsd_slice_pending_table #(
    .PENDING_ENTRIES (N)
  ) u_pending_table (
    .clk              (core_clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .ack_valid        (ack_valid),
    .ack_data         (ack_data),
    .busy             (busy),
    .busy_set         (busy_set),
    .any_free         (any_free),
    .free_index       (free_index),
    .allocate         (allocate),
    .park             (park),
    .allocate_request (head_request),
    .park_depends     (park_depends),
    .replay_valid     (replay_valid),
    .replay_index     (replay_index),
    .replay_request   (replay_request),
    .replay           (replay),
    .resolve          (resolve),
    .resolve_entry    (resolve_entry),
    .resolve_send     (resolve_send),
    .resolve_count    (resolve_count),
    .resolve_reports  (resolve_reports),
    .completion_ready (completion_ready),
    .completion_txn   (completion_txn),
    .completion_taken (completion_taken),
    .ack_drops        (ack_drops),
    .pending_used     (pending_used)
  );

  // S0 ACCEPT
  wire        s2_ready;
  wire        record_room;
  wire        read_valid;
  wire [7:0]  read_set;
  wire        s1_valid;
  wire [1:0]  s1_kind;
  wire [5:0]  s1_core;
  wire [1:0]  s1_size;
  wire [27:0] s1_page_tag;
  wire [7:0]  s1_set;
  wire [15:0] s1_asid;
  wire [15:0] s1_vmid;
  wire [13:0] s1_txn;
  wire [4:0]  s1_entry;

  tsd_slice_accept #(
    .PENDING_ENTRIES (N)
  ) u_accept (
    .clk            (core_clk),
    .reset_n        (reset_n),
    .clearing       (clearing),
    .s2_ready       (s2_ready),
    .record_room    (record_room),
    .head_valid     (head_valid),
    .head_request   (head_request),
    .pop            (pop),
    .busy           (busy),
    .busy_set       (busy_set),
    .any_free       (any_free),
    .free_index     (free_index),
    .allocate       (allocate),
    .park           (park),
    .park_depends   (park_depends),
    .replay_valid   (replay_valid),
    .replay_index   (replay_index),
    .replay_request (replay_request),
    .replay         (replay),
    .read_valid     (read_valid),
    .read_set       (read_set),
    .s1_valid       (s1_valid),
    .s1_kind        (s1_kind),
    .s1_core        (s1_core),
    .s1_size        (s1_size),
    .s1_page_tag    (s1_page_tag),
    .s1_set         (s1_set),
    .s1_asid        (s1_asid),
    .s1_vmid        (s1_vmid),
    .s1_txn         (s1_txn),
    .s1_entry       (s1_entry)
  );

  // PSEUDO-LRU
  wire [2:0] plru_bits;
  wire       plru_write;
  wire [7:0] plru_write_set;
  wire [2:0] plru_write_bits;

  tsd_slice_plru u_plru (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .read_set     (read_set),
    .read_bits    (plru_bits),
    .write_enable (plru_write),
    .write_set    (plru_write_set),
    .write_bits   (plru_write_bits),
    .clear        (clearing),
    .clear_set    (clear_set)
  );

  // S1 LOOKUP
  wire         error_inject;
  wire         inject_used;
  wire [7:0]   sram_address;
  wire [3:0]   tag_enable;
  wire [3:0]   tag_write;
  wire [255:0] tag_write_data;
  wire [255:0] tag_read_data;
  wire [3:0]   sharer_enable;
  wire [3:0]   sharer_write;
  wire [255:0] sharer_write_data;
  wire [255:0] sharer_read_data;
  wire         s2_hold;
  wire         s2_valid;
  wire [1:0]   s2_kind;
  wire [13:0]  s2_txn;
  wire [4:0]   s2_entry;
  wire [63:0]  s2_mask;
  wire         s2_failed;
  wire [2:0]   s2_failed_count;
  wire [61:0]  s2_translation;
  wire [7:0]   s2_set;

  tsd_slice_lookup u_lookup (
    .clk               (core_clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .clearing          (clearing),
    .clear_set         (clear_set),
    .read_valid        (read_valid),
    .read_set          (read_set),
    .s1_valid          (s1_valid),
    .s1_kind           (s1_kind),
    .s1_core           (s1_core),
    .s1_size           (s1_size),
    .s1_page_tag       (s1_page_tag),
    .s1_set            (s1_set),
    .s1_asid           (s1_asid),
    .s1_vmid           (s1_vmid),
    .s1_txn            (s1_txn),
    .s1_entry          (s1_entry),
    .plru_bits         (plru_bits),
    .error_inject      (error_inject),
    .sram_address      (sram_address),
    .tag_enable        (tag_enable),
    .tag_write         (tag_write),
    .tag_write_data    (tag_write_data),
    .tag_read_data     (tag_read_data),
    .sharer_enable     (sharer_enable),
    .sharer_write      (sharer_write),
    .sharer_write_data (sharer_write_data),
    .sharer_read_data  (sharer_read_data),
    .plru_write        (plru_write),
    .plru_write_set    (plru_write_set),
    .plru_write_bits   (plru_write_bits),
    .inject_used       (inject_used),
    .s2_hold           (s2_hold),
    .s2_valid          (s2_valid),
    .s2_kind           (s2_kind),
    .s2_txn            (s2_txn),
    .s2_entry          (s2_entry),
    .s2_mask           (s2_mask),
    .s2_failed         (s2_failed),
    .s2_failed_count   (s2_failed_count),
    .s2_translation    (s2_translation),
    .s2_set            (s2_set)
  );

  // SRAMS
  tsd_sram_256x64 u_tag0 (
    .clk          (core_clk),
    .chip_enable  (tag_enable[0]),
    .write_enable (tag_write[0]),
    .address      (sram_address),
    .write_data   (tag_write_data[63:0]),
    .read_data    (tag_read_data[63:0])
  );

  tsd_sram_256x64 u_tag1 (
    .clk          (core_clk),
    .chip_enable  (tag_enable[1]),
    .write_enable (tag_write[1]),
    .address      (sram_address),
    .write_data   (tag_write_data[127:64]),
    .read_data    (tag_read_data[127:64])
  );

  tsd_sram_256x64 u_tag2 (
    .clk          (core_clk),
    .chip_enable  (tag_enable[2]),
    .write_enable (tag_write[2]),
    .address      (sram_address),
    .write_data   (tag_write_data[191:128]),
    .read_data    (tag_read_data[191:128])
  );

  tsd_sram_256x64 u_tag3 (
    .clk          (core_clk),
    .chip_enable  (tag_enable[3]),
    .write_enable (tag_write[3]),
    .address      (sram_address),
    .write_data   (tag_write_data[255:192]),
    .read_data    (tag_read_data[255:192])
  );

  tsd_sram_256x64 u_sharer0 (
    .clk          (core_clk),
    .chip_enable  (sharer_enable[0]),
    .write_enable (sharer_write[0]),
    .address      (sram_address),
    .write_data   (sharer_write_data[63:0]),
    .read_data    (sharer_read_data[63:0])
  );

  tsd_sram_256x64 u_sharer1 (
    .clk          (core_clk),
    .chip_enable  (sharer_enable[1]),
    .write_enable (sharer_write[1]),
    .address      (sram_address),
    .write_data   (sharer_write_data[127:64]),
    .read_data    (sharer_read_data[127:64])
  );

  tsd_sram_256x64 u_sharer2 (
    .clk          (core_clk),
    .chip_enable  (sharer_enable[2]),
    .write_enable (sharer_write[2]),
    .address      (sram_address),
    .write_data   (sharer_write_data[191:128]),
    .read_data    (sharer_read_data[191:128])
  );

  tsd_sram_256x64 u_sharer3 (
    .clk          (core_clk),
    .chip_enable  (sharer_enable[3]),
    .write_enable (sharer_write[3]),
    .address      (sram_address),
    .write_data   (sharer_write_data[255:192]),
    .read_data    (sharer_read_data[255:192])
  );

  // S2 MULTICAST
  wire        record_valid;
  wire [15:0] record;
  wire [2:0]  parity_errors;

  tsd_slice_multicast u_multicast (
    .clk             (core_clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .s2_valid        (s2_valid),
    .s2_kind         (s2_kind),
    .s2_txn          (s2_txn),
    .s2_entry        (s2_entry),
    .s2_mask         (s2_mask),
    .s2_failed       (s2_failed),
    .s2_failed_count (s2_failed_count),
    .s2_translation  (s2_translation),
    .s2_set          (s2_set),
    .s2_hold         (s2_hold),
    .s2_ready        (s2_ready),
    .mc_valid        (mc_valid),
    .mc_data         (mc_data),
    .mc_credit       (mc_credit),
    .resolve         (resolve),
    .resolve_entry   (resolve_entry),
    .resolve_send    (resolve_send),
    .resolve_count   (resolve_count),
    .resolve_reports (resolve_reports),
    .record_valid    (record_valid),
    .record          (record),
    .parity_errors   (parity_errors)
  );

  // COMPLETIONS
  tsd_slice_completion u_completion (
    .clk              (core_clk),
    .reset_n          (reset_n),
    .s2_valid         (s2_valid),
    .record_valid     (record_valid),
    .record           (record),
    .record_room      (record_room),
    .completion_ready (completion_ready),
    .completion_txn   (completion_txn),
    .completion_taken (completion_taken),
    .cpl_valid        (cpl_valid),
    .cpl_data         (cpl_data),
    .cpl_credit       (cpl_credit)
  );

  // CONFIGURATION RING
  tsd_slice_ring_node u_ring_node (
    .clk           (core_clk),
    .reset_n       (reset_n),
    .cfg_in        (cfg_in),
    .cfg_out       (cfg_out),
    .ack_drops     (ack_drops),
    .parity_errors (parity_errors),
    .pending_used  (pending_used),
    .inject_used   (inject_used),
    .error_inject  (error_inject)
  );

endmodule
