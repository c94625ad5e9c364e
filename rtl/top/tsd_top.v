// Top level of the translation sharer directory: the hub and eight slices.
module tsd_top (
  input  wire         core_clk,
  input  wire         fab_clk,
  input  wire         core_rst_n,
  input  wire         fab_rst_n,

  input  wire         req0_valid,
  input  wire [127:0] req0_data,
  output wire         req0_credit,
  input  wire         req1_valid,
  input  wire [127:0] req1_data,
  output wire         req1_credit,

  input  wire         ack_valid,
  input  wire [31:0]  ack_data,
  output wire         ack_credit,

  output wire         mc0_valid,
  output wire [191:0] mc0_data,
  input  wire         mc0_credit,
  output wire         mc1_valid,
  output wire [191:0] mc1_data,
  input  wire         mc1_credit,

  output wire         cpl_valid,
  output wire [31:0]  cpl_data,
  input  wire         cpl_credit,

  output wire         dir_ready,
  input  wire         mesh_ready,

  input  wire         ahb_hsel,
  input  wire [31:0]  ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [2:0]   ahb_hburst,
  input  wire [3:0]   ahb_hprot,
  input  wire         ahb_hmastlock,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output wire [31:0]  ahb_hrdata,
  output wire         ahb_hreadyout,
  output wire         ahb_hresp,

  input  wire         scan_en,
  input  wire [72:0]  scan_in,
  output wire [72:0]  scan_out
);

  // RESETS AND EPOCH
  wire core_reset_sync_n;
  wire fab_reset_n;
  wire core_reset_n;
  wire core_state_n;
  wire epoch;
  wire core_ready;

  tsd_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_reset_sync_n)
  );

  tsd_reset_sync u_fab_reset_sync (
    .clk         (fab_clk),
    .async_rst_n (fab_rst_n),
    .sync_rst_n  (fab_reset_n)
  );

  tsd_reset_control u_reset_control (
    .core_clk          (core_clk),
    .core_reset_sync_n (core_reset_sync_n),
    .mesh_ready        (mesh_ready),
    .fabric_reset_n    (fab_reset_n),
    .core_reset_n      (core_reset_n),
    .core_state_n      (core_state_n),
    .epoch             (epoch)
  );

  tsd_sync u_core_state_sync (
    .clk      (fab_clk),
    .data_in  (core_state_n),
    .data_out (core_ready)
  );

  // LINK START-UP
  wire slice_start;
  wire link_up;
  wire flush_done;
  wire take0;
  wire take1;
  wire ack_received;

  tsd_link_control u_link_control (
    .core_clk     (core_clk),
    .reset_n      (core_reset_n),
    .flush_done   (flush_done),
    .port0_taken  (take0),
    .port1_taken  (take1),
    .ack_received (ack_received),
    .dir_ready    (dir_ready),
    .slice_start  (slice_start),
    .link_up      (link_up),
    .req0_credit  (req0_credit),
    .req1_credit  (req1_credit),
    .ack_credit   (ack_credit)
  );

  // REQUEST PORTS
  // A word that arrives while dir_ready is low is dropped, credit and all.
  wire        head_valid0;
  wire [92:0] head_data0;
  wire [9:0]  head_destination0;
  wire        head_valid1;
  wire [92:0] head_data1;
  wire [9:0]  head_destination1;

  tsd_request_buffer u_request_buffer0 (
    .core_clk         (core_clk),
    .reset_n          (core_reset_n),
    .in_valid         (req0_valid && dir_ready),
    .in_data          (req0_data[92:0]),
    .take             (take0),
    .head_valid       (head_valid0),
    .head_data        (head_data0),
    .head_destination (head_destination0)
  );

  tsd_request_buffer u_request_buffer1 (
    .core_clk         (core_clk),
    .reset_n          (core_reset_n),
    .in_valid         (req1_valid && dir_ready),
    .in_data          (req1_data[92:0]),
    .take             (take1),
    .head_valid       (head_valid1),
    .head_data        (head_data1),
    .head_destination (head_destination1)
  );

  // HASH ROUTER
  // Destinations 0 to 7 are the slices, 8 the tracker and 9 refusal.
  wire [9:0] room_one;
  wire [9:0] room_two;
  wire [9:0] write_first;
  wire [9:0] write_second;

  tsd_request_router u_request_router (
    .core_clk          (core_clk),
    .reset_n           (core_reset_n),
    .head_valid0       (head_valid0),
    .head_destination0 (head_destination0),
    .head_valid1       (head_valid1),
    .head_destination1 (head_destination1),
    .room_one          (room_one),
    .room_two          (room_two),
    .take0             (take0),
    .take1             (take1),
    .write_first       (write_first),
    .write_second      (write_second)
  );

  // SLICE LINKS
  wire [7:0]    slice_req_valid;
  wire [743:0]  slice_req_data;
  wire [7:0]    slice_req_credit;
  wire [7:0]    slice_mc_valid;
  wire [1135:0] slice_mc_data;
  wire [7:0]    slice_mc_credit;
  wire [7:0]    slice_cpl_valid;
  wire [127:0]  slice_cpl_data;
  wire [7:0]    slice_cpl_credit;
  wire [7:0]    slice_ack_valid;
  wire [255:0]  slice_ack_data;

  wire [7:0]    mc_head_valid;
  wire [1135:0] mc_head_data;
  wire [7:0]    mc_take;
  wire [7:0]    cpl_head_valid;
  wire [127:0]  cpl_head_data;
  wire [7:0]    cpl_take;
  wire [7:0]    ack_route_valid;
  wire [255:0]  ack_route_data;

  genvar slice;
  generate
    for (slice = 0; slice < 8; slice = slice + 1) begin : gen_link
      tsd_slice_link u_link (
        .core_clk         (core_clk),
        .reset_n          (core_reset_n),
        .start            (slice_start),
        .write_first      (write_first[slice]),
        .write_second     (write_second[slice]),
        .data_first       (head_data0),
        .data_second      (head_data1),
        .room_one         (room_one[slice]),
        .room_two         (room_two[slice]),
        .slice_req_valid  (slice_req_valid[slice]),
        .slice_req_data   (slice_req_data[slice*93 +: 93]),
        .slice_req_credit (slice_req_credit[slice]),
        .slice_mc_valid   (slice_mc_valid[slice]),
        .slice_mc_data    (slice_mc_data[slice*142 +: 142]),
        .slice_mc_credit  (slice_mc_credit[slice]),
        .mc_head_valid    (mc_head_valid[slice]),
        .mc_head_data     (mc_head_data[slice*142 +: 142]),
        .mc_take          (mc_take[slice]),
        .slice_cpl_valid  (slice_cpl_valid[slice]),
        .slice_cpl_data   (slice_cpl_data[slice*16 +: 16]),
        .slice_cpl_credit (slice_cpl_credit[slice]),
        .cpl_head_valid   (cpl_head_valid[slice]),
        .cpl_head_data    (cpl_head_data[slice*16 +: 16]),
        .cpl_take         (cpl_take[slice]),
        .ack_valid        (ack_route_valid[slice]),
        .ack_data         (ack_route_data[slice*32 +: 32]),
        .slice_ack_valid  (slice_ack_valid[slice]),
        .slice_ack_data   (slice_ack_data[slice*32 +: 32])
      );
    end
  endgenerate

  // TRACKER
  wire [1:0]  tracker_ack_valid;
  wire [5:0]  tracker_ack_entry;
  wire [13:0] tracker_ack_count;
  wire        tracker_mc_valid;
  wire [80:0] tracker_mc_payload;
  wire        tracker_mc_take;
  wire        tracker_cpl_valid;
  wire [13:0] tracker_cpl_txn;
  wire        tracker_cpl_take;
  wire [3:0]  tracker_in_use;
  wire [15:0] tracker_drops;

  tsd_tracker u_tracker (
    .core_clk       (core_clk),
    .reset_n        (core_reset_n),
    .flush_start    (link_up),
    .write_first    (write_first[8]),
    .write_second   (write_second[8]),
    .request_first  ({head_data0[92:11], head_data0[2:0]}),
    .request_second ({head_data1[92:11], head_data1[2:0]}),
    .room_one       (room_one[8]),
    .room_two       (room_two[8]),
    .ack_valid      (tracker_ack_valid),
    .ack_entry      (tracker_ack_entry),
    .ack_count      (tracker_ack_count),
    .mc_valid       (tracker_mc_valid),
    .mc_payload     (tracker_mc_payload),
    .mc_take        (tracker_mc_take),
    .cpl_valid      (tracker_cpl_valid),
    .cpl_txn        (tracker_cpl_txn),
    .cpl_take       (tracker_cpl_take),
    .flush_done     (flush_done),
    .entries_in_use (tracker_in_use),
    .drops          (tracker_drops)
  );

  // REFUSED REQUESTS
  wire        refused_empty;
  wire [13:0] refused_txn;
  wire        refused_take;

  tsd_pair_fifo #(
    .WIDTH        (14),
    .ADDRESS_BITS (2)
  ) u_refused_queue (
    .core_clk    (core_clk),
    .reset_n     (core_reset_n),
    .push_first  (write_first[9] || write_second[9]),
    .push_second (write_first[9] && write_second[9]),
    .data_first  (write_first[9] ? head_data0[92:79] : head_data1[92:79]),
    .data_second (head_data1[92:79]),
    .pop         (refused_take),
    .empty       (refused_empty),
    .head        (refused_txn),
    .room_one    (room_one[9]),
    .room_two    (room_two[9])
  );

  // OUTPUT ARBITER
  tsd_output_arbiter u_output_arbiter (
    .core_clk        (core_clk),
    .reset_n         (core_reset_n),
    .epoch           (epoch),
    .slice_valid     (mc_head_valid),
    .slice_data      (mc_head_data),
    .slice_take      (mc_take),
    .tracker_valid   (tracker_mc_valid),
    .tracker_payload (tracker_mc_payload),
    .tracker_take    (tracker_mc_take),
    .mc0_valid       (mc0_valid),
    .mc0_data        (mc0_data),
    .mc0_credit      (mc0_credit),
    .mc1_valid       (mc1_valid),
    .mc1_data        (mc1_data),
    .mc1_credit      (mc1_credit)
  );

  // ACKNOWLEDGMENT ROUTER
  wire [15:0] ack_stale;

  tsd_ack_router u_ack_router (
    .core_clk      (core_clk),
    .reset_n       (core_reset_n),
    .epoch         (epoch),
    .ack_valid     (ack_valid),
    .ack_data      (ack_data),
    .received      (ack_received),
    .slice_valid   (ack_route_valid),
    .slice_data    (ack_route_data),
    .tracker_valid (tracker_ack_valid),
    .tracker_entry (tracker_ack_entry),
    .tracker_count (tracker_ack_count),
    .stale_count   (ack_stale)
  );

  // COMPLETION MERGE
  tsd_completion_merge u_completion_merge (
    .core_clk      (core_clk),
    .reset_n       (core_reset_n),
    .slice_valid   (cpl_head_valid),
    .slice_record  (cpl_head_data),
    .slice_take    (cpl_take),
    .tracker_valid (tracker_cpl_valid),
    .tracker_txn   (tracker_cpl_txn),
    .tracker_take  (tracker_cpl_take),
    .refused_valid (!refused_empty),
    .refused_txn   (refused_txn),
    .refused_take  (refused_take),
    .cpl_valid     (cpl_valid),
    .cpl_data      (cpl_data),
    .cpl_credit    (cpl_credit)
  );

  // REGISTER ACCESS
  wire        crossing_start;
  wire        crossing_abort;
  wire        crossing_write;
  wire [1:0]  crossing_index;
  wire [31:0] crossing_write_data;
  wire        crossing_idle;
  wire        crossing_done;
  wire [31:0] crossing_read_data;
  wire        access;
  wire        access_write;
  wire [1:0]  access_index;
  wire [31:0] access_write_data;
  wire        access_complete;
  wire [31:0] access_read_data;

  tsd_ahb_slave u_ahb_slave (
    .fab_clk              (fab_clk),
    .fab_reset_n          (fab_reset_n),
    .fab_port_reset_n     (fab_rst_n),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr[11:0]),
    .ahb_transfer_request (ahb_htrans[1]),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .core_ready           (core_ready),
    .crossing_start       (crossing_start),
    .crossing_abort       (crossing_abort),
    .crossing_write       (crossing_write),
    .crossing_index       (crossing_index),
    .crossing_write_data  (crossing_write_data),
    .crossing_idle        (crossing_idle),
    .crossing_done        (crossing_done),
    .crossing_read_data   (crossing_read_data)
  );

  tsd_crossing u_crossing (
    .fab_clk           (fab_clk),
    .fab_reset_n       (fab_reset_n),
    .fabric_start      (crossing_start),
    .fabric_abort      (crossing_abort),
    .fabric_write      (crossing_write),
    .fabric_index      (crossing_index),
    .fabric_write_data (crossing_write_data),
    .fabric_idle       (crossing_idle),
    .fabric_done       (crossing_done),
    .fabric_read_data  (crossing_read_data),
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n),
    .core_access       (access),
    .core_write        (access_write),
    .core_index        (access_index),
    .core_write_data   (access_write_data),
    .core_complete     (access_complete),
    .core_read_data    (access_read_data)
  );

  wire        command_start;
  wire [31:0] command_word;
  wire        command_done;
  wire [31:0] ring_result;

  tsd_register_block u_register_block (
    .core_clk          (core_clk),
    .reset_n           (core_reset_n),
    .access            (access),
    .access_write      (access_write),
    .access_index      (access_index),
    .access_write_data (access_write_data),
    .complete          (access_complete),
    .read_data         (access_read_data),
    .command_start     (command_start),
    .command_word      (command_word),
    .command_done      (command_done),
    .ring_result       (ring_result),
    .ack_stale         (ack_stale),
    .epoch             (epoch),
    .flush_done        (flush_done),
    .dir_ready         (dir_ready),
    .tracker_in_use    (tracker_in_use),
    .tracker_drops     (tracker_drops)
  );

  // CONFIGURATION RING
  // Slice k passes the ring word to slice k+1, and slice 7 back to the master.
  wire [314:0] ring;

  tsd_config_master u_config_master (
    .core_clk      (core_clk),
    .reset_n       (core_reset_n),
    .command_start (command_start),
    .command_word  (command_word),
    .ring_out      (ring[34:0]),
    .ring_in       (ring[314:280]),
    .command_done  (command_done),
    .result        (ring_result)
  );

  // SLICES
  // Scan chains 8k to 8k+7 run through slice k. Chains 64 to 72 belong to
  // the top and are stitched in the layout.
  assign scan_out[72:64] = 9'd0;

  tsd_slice u_slice0 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .req_valid  (slice_req_valid[0]),
    .req_data   (slice_req_data[92:0]),
    .req_credit (slice_req_credit[0]),
    .mc_valid   (slice_mc_valid[0]),
    .mc_data    (slice_mc_data[141:0]),
    .mc_credit  (slice_mc_credit[0]),
    .ack_valid  (slice_ack_valid[0]),
    .ack_data   (slice_ack_data[31:0]),
    .cpl_valid  (slice_cpl_valid[0]),
    .cpl_data   (slice_cpl_data[15:0]),
    .cpl_credit (slice_cpl_credit[0]),
    .cfg_in     (ring[34:0]),
    .cfg_out    (ring[69:35]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:0]),
    .scan_out   (scan_out[7:0])
  );

  tsd_slice u_slice1 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .req_valid  (slice_req_valid[1]),
    .req_data   (slice_req_data[185:93]),
    .req_credit (slice_req_credit[1]),
    .mc_valid   (slice_mc_valid[1]),
    .mc_data    (slice_mc_data[283:142]),
    .mc_credit  (slice_mc_credit[1]),
    .ack_valid  (slice_ack_valid[1]),
    .ack_data   (slice_ack_data[63:32]),
    .cpl_valid  (slice_cpl_valid[1]),
    .cpl_data   (slice_cpl_data[31:16]),
    .cpl_credit (slice_cpl_credit[1]),
    .cfg_in     (ring[69:35]),
    .cfg_out    (ring[104:70]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:8]),
    .scan_out   (scan_out[15:8])
  );

  tsd_slice u_slice2 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .req_valid  (slice_req_valid[2]),
    .req_data   (slice_req_data[278:186]),
    .req_credit (slice_req_credit[2]),
    .mc_valid   (slice_mc_valid[2]),
    .mc_data    (slice_mc_data[425:284]),
    .mc_credit  (slice_mc_credit[2]),
    .ack_valid  (slice_ack_valid[2]),
    .ack_data   (slice_ack_data[95:64]),
    .cpl_valid  (slice_cpl_valid[2]),
    .cpl_data   (slice_cpl_data[47:32]),
    .cpl_credit (slice_cpl_credit[2]),
    .cfg_in     (ring[104:70]),
    .cfg_out    (ring[139:105]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:16]),
    .scan_out   (scan_out[23:16])
  );

  tsd_slice u_slice3 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .req_valid  (slice_req_valid[3]),
    .req_data   (slice_req_data[371:279]),
    .req_credit (slice_req_credit[3]),
    .mc_valid   (slice_mc_valid[3]),
    .mc_data    (slice_mc_data[567:426]),
    .mc_credit  (slice_mc_credit[3]),
    .ack_valid  (slice_ack_valid[3]),
    .ack_data   (slice_ack_data[127:96]),
    .cpl_valid  (slice_cpl_valid[3]),
    .cpl_data   (slice_cpl_data[63:48]),
    .cpl_credit (slice_cpl_credit[3]),
    .cfg_in     (ring[139:105]),
    .cfg_out    (ring[174:140]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:24]),
    .scan_out   (scan_out[31:24])
  );

  tsd_slice u_slice4 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .req_valid  (slice_req_valid[4]),
    .req_data   (slice_req_data[464:372]),
    .req_credit (slice_req_credit[4]),
    .mc_valid   (slice_mc_valid[4]),
    .mc_data    (slice_mc_data[709:568]),
    .mc_credit  (slice_mc_credit[4]),
    .ack_valid  (slice_ack_valid[4]),
    .ack_data   (slice_ack_data[159:128]),
    .cpl_valid  (slice_cpl_valid[4]),
    .cpl_data   (slice_cpl_data[79:64]),
    .cpl_credit (slice_cpl_credit[4]),
    .cfg_in     (ring[174:140]),
    .cfg_out    (ring[209:175]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[39:32]),
    .scan_out   (scan_out[39:32])
  );

  tsd_slice u_slice5 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .req_valid  (slice_req_valid[5]),
    .req_data   (slice_req_data[557:465]),
    .req_credit (slice_req_credit[5]),
    .mc_valid   (slice_mc_valid[5]),
    .mc_data    (slice_mc_data[851:710]),
    .mc_credit  (slice_mc_credit[5]),
    .ack_valid  (slice_ack_valid[5]),
    .ack_data   (slice_ack_data[191:160]),
    .cpl_valid  (slice_cpl_valid[5]),
    .cpl_data   (slice_cpl_data[95:80]),
    .cpl_credit (slice_cpl_credit[5]),
    .cfg_in     (ring[209:175]),
    .cfg_out    (ring[244:210]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[47:40]),
    .scan_out   (scan_out[47:40])
  );

  tsd_slice u_slice6 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .req_valid  (slice_req_valid[6]),
    .req_data   (slice_req_data[650:558]),
    .req_credit (slice_req_credit[6]),
    .mc_valid   (slice_mc_valid[6]),
    .mc_data    (slice_mc_data[993:852]),
    .mc_credit  (slice_mc_credit[6]),
    .ack_valid  (slice_ack_valid[6]),
    .ack_data   (slice_ack_data[223:192]),
    .cpl_valid  (slice_cpl_valid[6]),
    .cpl_data   (slice_cpl_data[111:96]),
    .cpl_credit (slice_cpl_credit[6]),
    .cfg_in     (ring[244:210]),
    .cfg_out    (ring[279:245]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[55:48]),
    .scan_out   (scan_out[55:48])
  );

  tsd_slice u_slice7 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .req_valid  (slice_req_valid[7]),
    .req_data   (slice_req_data[743:651]),
    .req_credit (slice_req_credit[7]),
    .mc_valid   (slice_mc_valid[7]),
    .mc_data    (slice_mc_data[1135:994]),
    .mc_credit  (slice_mc_credit[7]),
    .ack_valid  (slice_ack_valid[7]),
    .ack_data   (slice_ack_data[255:224]),
    .cpl_valid  (slice_cpl_valid[7]),
    .cpl_data   (slice_cpl_data[127:112]),
    .cpl_credit (slice_cpl_credit[7]),
    .cfg_in     (ring[279:245]),
    .cfg_out    (ring[314:280]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[63:56]),
    .scan_out   (scan_out[63:56])
  );

endmodule
