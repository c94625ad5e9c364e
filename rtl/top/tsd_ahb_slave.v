// AHB-Lite slave for the register map, on the fabric clock.
module tsd_ahb_slave (
  input  wire        fab_clk,
  input  wire        fab_reset_n,
  input  wire        fab_port_reset_n,   // fab_rst_n itself, for the outputs only
  input  wire        ahb_hsel,
  input  wire [11:0] ahb_haddr,
  input  wire        ahb_transfer_request,
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire [31:0] ahb_hwdata,
  input  wire        ahb_hready,
  output reg  [31:0] ahb_hrdata,
  output wire        ahb_hreadyout,
  output wire        ahb_hresp,

  input  wire        core_ready,
  output wire        crossing_start,
  output wire        crossing_abort,
  output wire        crossing_write,
  output wire [1:0]  crossing_index,
  output wire [31:0] crossing_write_data,
  input  wire        crossing_idle,
  input  wire        crossing_done,
  input  wire [31:0] crossing_read_data
);

  localparam [31:0] ID_VALUE = 32'h75D0_0001;
  localparam [2:0]  SIZE_WORD = 3'd2;

  localparam [1:0] IDLE   = 2'd0;
  localparam [1:0] DECODE = 2'd1;
  localparam [1:0] CORE   = 2'd2;
  localparam [1:0] ERROR  = 2'd3;

  reg [1:0]  state;
  reg [11:0] address;
  reg        write;
  reg        word_size;
  reg        ready_out;
  reg        response_out;
  reg [2:0]  early_taken;           // address phases taken in reset, by age

  // ADDRESS PHASE
  // The transfer request is htrans[1], high for NONSEQ and SEQ.
  // Every transfer gets at least one wait state, so that hreadyout, hresp
  // and hrdata all leave from flops, the first two gated by the port reset.
  wire transfer = ahb_hsel && ahb_transfer_request && ahb_hready;

  // The master is idle during its own reset, so an address phase seen while
  // the synchronized reset is still low comes after fab_rst_n rose. It waits
  // in DECODE until the slave is out of reset, which takes at most four more
  // edges. A longer wait means that fab_rst_n fell again and the master has
  // dropped the transfer, so the slave drops it too.
  wire early_wait = transfer || early_taken != 3'b000;
  wire decode = state == DECODE && fab_reset_n;

  always @(posedge fab_clk) begin
    if (transfer) begin
      address <= ahb_haddr;
      write <= ahb_hwrite;
      word_size <= ahb_hsize == SIZE_WORD;
    end
  end

  // DECODE
  wire is_id = address == 12'h000;
  wire is_status = address == 12'h004;
  wire is_core = address[11:4] == 8'h01 && address[1:0] == 2'b00;
  wire refused = !word_size || !(is_id || is_status || is_core) || (is_core && !core_ready);

  wire [31:0] fabric_value = is_id ? ID_VALUE : {31'd0, core_ready};

  assign crossing_start = decode && !refused && is_core;
  assign crossing_abort = state == CORE && !crossing_done && !core_ready;
  assign crossing_write = write;
  assign crossing_index = address[3:2];
  assign crossing_write_data = ahb_hwdata;

  // DATA PHASE
  // An error takes two cycles with hresp high, the first with hreadyout low.
  always @(posedge fab_clk) begin
    if (!fab_reset_n) begin
      early_taken <= {early_taken[1:0], transfer};
      state <= early_wait ? DECODE : IDLE;
      ready_out <= !early_wait;
      response_out <= 1'b0;
    end else begin
      early_taken <= 3'b000;
      case (state)
        IDLE: begin
          response_out <= 1'b0;
          ready_out <= !transfer;
          if (transfer)
            state <= DECODE;
        end
        DECODE: begin
          if (refused) begin
            response_out <= 1'b1;
            state <= ERROR;
          end else if (!is_core) begin
            ready_out <= 1'b1;
            state <= IDLE;
          end else if (crossing_idle) begin
            state <= CORE;
          end
        end
        CORE: begin
          if (crossing_done) begin
            ready_out <= 1'b1;
            state <= IDLE;
          end else if (!core_ready) begin
            response_out <= 1'b1;
            state <= ERROR;
          end
        end
        default: begin
          ready_out <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

  // RESET AT THE PORT
  // The synchronized reset reaches the state three edges after fab_rst_n
  // falls. AHB-Lite wants hreadyout high and an OKAY response throughout the
  // reset, so the port level forces both at once.
  assign ahb_hreadyout = ready_out || !fab_port_reset_n;
  assign ahb_hresp = response_out && fab_port_reset_n;

  always @(posedge fab_clk) begin
    if (decode && !refused && !is_core && !write)
      ahb_hrdata <= fabric_value;
    else if (state == CORE && crossing_done && !write)
      ahb_hrdata <= crossing_read_data;
  end

endmodule
