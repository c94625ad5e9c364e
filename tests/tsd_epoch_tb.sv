// Epoch at the ports of tsd_top across core-domain resets, with and without
// a fabric reset inside them (interface specification, Epoch and Resets).
//
// A core-domain reset comes from core_rst_n or from a low mesh_ready. The
// epoch is read at the ports twice after each reset: in the tag of the
// start-up flush word and in DIR_STATUS bit 0. Two reset cases set it to 0
// from either value: a fabric reset released more than 20 core cycles before
// a 48-cycle core_rst_n, and the same inside a 48-cycle fall of mesh_ready.
// A core-domain reset alone toggles it.
//
// The mesh stop here takes every multicast word at once, returns its credit
// and acknowledges the flush for all 64 cores in one record. No requests are
// sent. The AHB-Lite master makes single reads.
`timescale 1ns/1ps
module tsd_epoch_tb;

  localparam int MC_DEPTH = 2;
  localparam int REQUEST_DEPTH = 8;
  localparam bit [11:0] REG_STATUS = 12'h004;
  localparam bit [11:0] REG_DIR_STATUS = 12'h01C;
  localparam int CYCLE_LIMIT = 20000;

  real core_period;
  reg core_clk;
  reg fab_clk;
  reg core_rst_n;
  reg fab_rst_n;
  reg mesh_ready;
  reg ack_valid;
  reg [31:0] ack_data;
  reg mc0_credit;
  reg mc1_credit;
  reg cpl_credit;
  reg ahb_hsel;
  reg [31:0] ahb_haddr;
  reg [1:0] ahb_htrans;

  wire req0_credit;
  wire req1_credit;
  wire ack_credit;
  wire mc0_valid;
  wire mc1_valid;
  wire [191:0] mc0_data;
  wire [191:0] mc1_data;
  wire cpl_valid;
  wire [31:0] cpl_data;
  wire dir_ready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [72:0] scan_out;

  tsd_top dut (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .core_rst_n    (core_rst_n),
    .fab_rst_n     (fab_rst_n),
    .req0_valid    (1'b0),
    .req0_data     (128'd0),
    .req0_credit   (req0_credit),
    .req1_valid    (1'b0),
    .req1_data     (128'd0),
    .req1_credit   (req1_credit),
    .ack_valid     (ack_valid),
    .ack_data      (ack_data),
    .ack_credit    (ack_credit),
    .mc0_valid     (mc0_valid),
    .mc0_data      (mc0_data),
    .mc0_credit    (mc0_credit),
    .mc1_valid     (mc1_valid),
    .mc1_data      (mc1_data),
    .mc1_credit    (mc1_credit),
    .cpl_valid     (cpl_valid),
    .cpl_data      (cpl_data),
    .cpl_credit    (cpl_credit),
    .dir_ready     (dir_ready),
    .mesh_ready    (mesh_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'b0011),
    .ahb_hmastlock (1'b0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_in       (73'd0),
    .scan_out      (scan_out)
  );

  // CLOCKS AND POWER-ON STATE
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.176;
    core_rst_n = 0;
    fab_rst_n = 0;
    mesh_ready = 0;
    ahb_hsel = 0;
    ahb_haddr = 0;
    ahb_htrans = 2'b00;
    core_clk = 0;
    forever begin
      #(core_period / 2.0);
      core_clk = !core_clk;
    end
  end

  initial begin
    fab_clk = 0;
    #0.37;
    forever begin
      #1.25;
      fab_clk = !fab_clk;
    end
  end

  int errors = 0;
  longint cycle = 0;

  task automatic fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // MESH STOP
  // Credits follow the link start-up rules: none are held or returned while
  // the peer's ready is low, and the whole depth is returned, one per cycle,
  // once it is high. Each multicast word is taken at once and its credit
  // returned; the start-up flush is acknowledged for all 64 cores.
  int mc0_owed;
  int mc1_owed;
  int ack_credits;
  int request_credits;
  int flush_words;
  int expected_epoch;
  bit [8:0] flush_tag;
  bit ack_owed;

  initial begin
    mc0_credit = 0;
    mc1_credit = 0;
    cpl_credit = 0;
    ack_valid = 0;
    ack_data = 0;
    mc0_owed = MC_DEPTH;
    mc1_owed = MC_DEPTH;
    ack_credits = 0;
    request_credits = 0;
    flush_words = 0;
    expected_epoch = -1;
    flush_tag = 0;
    ack_owed = 0;
  end

  task automatic take_word(logic [191:0] word, int port);
    if ($isunknown(word[81:0]))
      fail($sformatf("multicast port %0d: unknown bits in the word's fields %021h", port, word[81:0]));
    else if (word[2:0] != 3'd6 || word[77:73] != 5'd31 || word[80:78] != 3'd7 || word[191:128] != '1)
      fail($sformatf("multicast port %0d: word %021h is not the start-up flush to all cores", port, word[81:0]));
    else if (expected_epoch >= 0 && word[81] != expected_epoch[0])
      fail($sformatf("multicast port %0d: flush carries epoch %0d, expected %0d", port, word[81], expected_epoch));
    flush_words++;
    flush_tag = word[81:73];
    ack_owed <= 1;
  endtask

  // Outputs are judged only once the power-on reset has reached the logic
  // behind them, eight core edges into it.
  int reset_edges = 0;
  wire judged = reset_edges >= 8;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (core_rst_n !== 1'b1 && !judged) reset_edges <= reset_edges + 1;
    mc0_credit <= 0;
    mc1_credit <= 0;
    ack_valid <= 0;
    if (cycle > CYCLE_LIMIT) begin
      $display("ERROR watchdog: still running after %0d cycles", CYCLE_LIMIT);
      $display("BENCH FAIL");
      $error("watchdog");
      $finish;
    end
    if (!judged || dir_ready !== 1'b1 || mesh_ready !== 1'b1) begin
      mc0_owed <= MC_DEPTH;
      mc1_owed <= MC_DEPTH;
      ack_credits <= 0;
      ack_owed <= 0;
    end else begin
      if (mc0_owed > 0) begin
        mc0_credit <= 1;
        mc0_owed <= mc0_owed - 1 + (mc0_valid === 1'b1);
      end else if (mc0_valid === 1'b1) begin
        mc0_owed <= 1;
      end
      if (mc1_owed > 0) begin
        mc1_credit <= 1;
        mc1_owed <= mc1_owed - 1 + (mc1_valid === 1'b1);
      end else if (mc1_valid === 1'b1) begin
        mc1_owed <= 1;
      end
      if (ack_owed && ack_credits > 0) begin
        ack_valid <= 1;
        ack_data <= {16'd0, 7'd64, flush_tag};
        ack_owed <= 0;
        ack_credits <= ack_credits - 1 + (ack_credit === 1'b1);
      end else if (ack_credit === 1'b1) begin
        ack_credits <= ack_credits + 1;
      end
    end
    if (judged) begin
      if (mc0_valid === 1'b1) take_word(mc0_data, 0);
      if (mc1_valid === 1'b1) take_word(mc1_data, 1);
      if (cpl_valid === 1'b1) fail("completion word with no request sent");
      if (req0_credit === 1'b1) request_credits <= request_credits + 1;
    end
  end

  // AHB-LITE MASTER
  // Inputs change just after a fabric edge; outputs are sampled at the edge.
  task automatic ahb_read(bit [11:0] address, output logic [31:0] data, output logic error);
    @(posedge fab_clk);
    #0.001;
    ahb_hsel = 1;
    ahb_haddr = {20'd0, address};
    ahb_htrans = 2'b10;
    do @(posedge fab_clk); while (ahb_hreadyout !== 1'b1);
    #0.001;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    do @(posedge fab_clk); while (ahb_hreadyout !== 1'b1);
    data = ahb_hrdata;
    error = ahb_hresp;
  endtask

  // RESETS
  task automatic core_edges(int count);
    repeat (count) @(posedge core_clk);
    #0.001;
  endtask

  task automatic fabric_reset_inside(int delay);
    core_edges(delay);
    @(posedge fab_clk);
    #0.001;
    fab_rst_n = 0;
    repeat (8) @(posedge fab_clk);
    #0.001;
    fab_rst_n = 1;
  endtask

  // A fabric reset that starts four core cycles after the event.
  event fabric_pulse;

  initial forever begin
    @(fabric_pulse);
    fabric_reset_inside(4);
  end

  // A core-domain reset from core_rst_n (source 0) or mesh_ready (source 1),
  // and the epoch that it leaves (interface specification, Epoch).
  bit fabric_case_seen[2][2] = '{'{0, 0}, '{0, 0}};

  task automatic core_domain_reset(int source, int length, bit with_fabric, output string name);
    int from;
    from = expected_epoch;
    core_edges(1);
    if (source == 0) core_rst_n = 0;
    else mesh_ready = 0;
    if (with_fabric) -> fabric_pulse;
    core_edges(length);
    if (source == 0) core_rst_n = 1;
    else mesh_ready = 1;
    if (fab_rst_n !== 1'b1) fail("the fabric reset did not end inside the core-domain reset");
    expected_epoch = with_fabric ? 0 : 1 - from;
    if (with_fabric) fabric_case_seen[source][from] = 1;
    name = $sformatf("%s low for %0d cycles", source == 0 ? "core_rst_n" : "mesh_ready", length);
    if (with_fabric) name = {name, " with a fabric reset inside"};
    name = $sformatf("%s, from epoch %0d", name, from);
  endtask

  // START-UP
  // One flush word, acknowledged, then eight request credits on port 0;
  // then DIR_STATUS shows the epoch with flush done and dir_ready.
  task automatic start_up(string name);
    logic [31:0] data;
    logic error;
    int words_before;
    int credits_before;
    int waited;
    words_before = flush_words;
    credits_before = request_credits;
    waited = 0;
    while ((request_credits - credits_before < REQUEST_DEPTH) && waited < 1500) begin
      core_edges(1);
      waited++;
    end
    if (flush_words - words_before != 1)
      fail($sformatf("%s: %0d flush words in the start-up, 1 expected", name, flush_words - words_before));
    if (request_credits - credits_before != REQUEST_DEPTH)
      fail($sformatf("%s: %0d request credits on port 0 within 1500 cycles, %0d expected",
                     name, request_credits - credits_before, REQUEST_DEPTH));
    ahb_read(REG_DIR_STATUS, data, error);
    if (error !== 1'b0 || $isunknown(data[2:0]) || data[0] != expected_epoch[0] || data[2:1] != 2'b11)
      fail($sformatf("%s: DIR_STATUS %08h, response %0d; epoch %0d, flush done and dir_ready expected",
                     name, data, error, expected_epoch));
    $display("NOTE %s: epoch %0d expected in the flush tag and in DIR_STATUS", name, expected_epoch);
  endtask

  // SEQUENCE
  // After power-on, each step is one core-domain reset: its source
  // (0 core_rst_n, 1 mesh_ready), its length in core cycles and whether a
  // fabric reset lies inside it. The fabric cases come from either epoch.
  int step_source[10] = '{0, 0, 0, 0, 0, 1, 1, 0, 0, 1};
  int step_length[10] = '{16, 48, 16, 16, 48, 48, 48, 16, 16, 48};
  bit step_fabric[10] = '{0, 1, 0, 0, 1, 0, 1, 0, 0, 1};

  initial begin
    string name;
    // power-on: the fabric reset ends long before the core reset
    repeat (8) @(posedge fab_clk);
    #0.001;
    fab_rst_n = 1;
    core_edges(16);
    core_rst_n = 1;
    expected_epoch = 0;
    core_edges(4);
    mesh_ready = 1;
    start_up("power-on");

    foreach (step_source[step]) begin
      core_domain_reset(step_source[step], step_length[step], step_fabric[step], name);
      start_up(name);
    end
    foreach (fabric_case_seen[source, from])
      if (!fabric_case_seen[source][from])
        fail($sformatf("no fabric reset inside a reset from source %0d at epoch %0d", source, from));

    $display("NOTE %0d cycles, %0d flush words, %0d errors", cycle, flush_words, errors);
    if (errors == 0 && flush_words == 11) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
