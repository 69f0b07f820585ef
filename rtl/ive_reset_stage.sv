// =============================================================================
// ive_reset_stage.sv : reset register stage of one unit
// =============================================================================

module ive_reset_stage (
  input  logic clk,
  input  logic rst_sync_n,
  input  logic rst_test_n,
  input  logic test_mode,
  output logic rst_out_n
);

  // In scan test the reset pin reaches the unit through this flop, one clk
  // cycle late, so the pin drives a few flops and not the whole reset tree.
  // It is a scan flop, so a capture pattern can also set it directly.
  (* keep *)
  logic stage_n;

  always_ff @(posedge clk) begin
    stage_n <= rst_test_n;
  end

  assign rst_out_n = test_mode ? stage_n : rst_sync_n;

endmodule
