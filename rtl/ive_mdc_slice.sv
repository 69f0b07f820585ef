// =============================================================================
// ive_mdc_slice.sv : per-slice field select and group line
// =============================================================================

module ive_mdc_slice #(
  parameter int SLICE = 0
) (
  input  logic         clk,
  input  logic         scan_en,

  input  logic [127:0] way0_rdata,
  input  logic [127:0] way1_rdata,
  input  logic         read_way,
  input  logic [2:0]   read_index,
  input  logic         group_load,
  input  logic [2:0]   group_index,

  output logic [63:0]  read_field,
  output logic [63:0]  group_field
);

  // Fields 2 SLICE and 2 SLICE + 1 of the line sit in this slice. A field
  // held elsewhere reads as zero, so the lookup ORs the four slices.
  logic read_here;
  logic group_here;

  assign read_here  = read_index[2:1] == 2'(SLICE);
  assign group_here = group_index[2:1] == 2'(SLICE);

  // Read field
  logic [63:0] way0_field;
  logic [63:0] way1_field;

  assign way0_field = read_index[0] ? way0_rdata[127:64] : way0_rdata[63:0];
  assign way1_field = read_index[0] ? way1_rdata[127:64] : way1_rdata[63:0];
  assign read_field = (read_way ? way1_field : way0_field) & {64{read_here}};

  // Group line
  logic         group_clk;
  logic [127:0] group_line;

  ive_clock_gate u_cg_group (
    .clk         (clk),
    .enable      (group_load),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_line <= read_way ? way1_rdata : way0_rdata;
  end

  assign group_field = (group_index[0] ? group_line[127:64] : group_line[63:0])
                       & {64{group_here}};

endmodule
