// Pseudo-LRU store of three tree bits for each of the 256 sets.
module tsd_slice_plru (
  input  wire       clk,
  input  wire       scan_en,

  input  wire [7:0] read_set,
  output reg  [2:0] read_bits,

  input  wire       write_enable,
  input  wire [7:0] write_set,
  input  wire [2:0] write_bits,

  input  wire       clear,
  input  wire [7:0] clear_set
);

  // UPDATE PORT
  wire       update = write_enable || clear;
  wire [7:0] update_set = clear ? clear_set : write_set;
  wire [2:0] update_bits = clear ? 3'b000 : write_bits;

  // ROW GROUPS
  // Each group of 16 rows has its own clock gate, so only the group that
  // holds the updated set is clocked.
  wire [47:0] group_reads;

  genvar group;
  generate
    for (group = 0; group < 16; group = group + 1) begin : gen_group
      wire       group_clk;
      reg [47:0] group_rows;
      reg [2:0]  group_read;
      integer    row;
      integer    read_row;

      tsd_clock_gate u_gate (
        .clk         (clk),
        .enable      (update && update_set[7:4] == group),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
      );

      always @(posedge group_clk) begin
        for (row = 0; row < 16; row = row + 1) begin
          if (update_set[3:0] == row[3:0])
            group_rows[3*row +: 3] <= update_bits;
        end
      end

      always @(*) begin
        group_read = 3'b000;
        for (read_row = 0; read_row < 16; read_row = read_row + 1)
          group_read = group_read | ({3{read_set[3:0] == read_row[3:0]}} & group_rows[3*read_row +: 3]);
      end

      assign group_reads[3*group +: 3] = group_read;
    end
  endgenerate

  // READ PORT
  reg [2:0] selected;
  integer   read_group;

  always @(*) begin
    selected = 3'b000;
    for (read_group = 0; read_group < 16; read_group = read_group + 1)
      selected = selected | ({3{read_set[7:4] == read_group[3:0]}} & group_reads[3*read_group +: 3]);
  end

  always @(posedge clk) begin
    read_bits <= selected;
  end

endmodule
