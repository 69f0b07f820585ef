// =============================================================================
// ive_rsp.sv : metadata response stage and held lines
// =============================================================================

module ive_rsp (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         md_rsp_valid,
  input  logic [3:0]   md_rsp_id,
  input  logic [511:0] md_rsp_data,
  input  logic [63:0]  md_rsp_mac,

  // Slot state from the fetch table
  input  logic [15:0]  slot_waiting,
  input  logic [15:0]  slot_keep_line,
  input  logic [15:0]  slot_fill_due,

  // Response cycle broadcast
  output logic         fresh_next,
  output logic         fresh_valid,
  output logic [63:0]  fresh_mac,
  output logic [511:0] fresh_data,
  output logic         err_stray_response,

  // Held lines
  output logic [15:0]  held,
  output logic         line0_valid,
  output logic [3:0]   line0_id,
  output logic         line1_valid,
  output logic [3:0]   line1_id,
  output logic         lines_full,

  // Field extraction for joins
  input  logic [3:0]   line_join_slot,
  input  logic [2:0]   line_join_index,
  output logic         line_join_hit,
  output logic [63:0]  line_join_field,
  input  logic [3:0]   walk_join_slot,
  input  logic [2:0]   walk_join_index,
  output logic         walk_join_hit,
  output logic [63:0]  walk_join_field,

  // Fill data
  input  logic [3:0]   fill_slot_next,
  output logic [511:0] fill_data
);

  logic         r0_valid;
  logic         r0_fresh;
  logic [3:0]   r0_id;
  logic [63:0]  r0_mac;
  logic [511:0] r0_data;
  logic         r1_valid;
  logic [3:0]   r1_id;
  logic [511:0] r1_data;

  logic         arrive;
  logic         r0_keep;
  logic         r1_keep;
  logic         r1_first;
  logic         shift;
  logic         r0_clk;
  logic         r1_clk;

  function automatic logic [63:0] field_of(input logic [511:0] line, input logic [2:0] index);
    field_of = 64'd0;
    for (int j = 0; j < 8; j++) begin
      field_of = field_of | (line[64*j +: 64] & {64{index == 3'(j)}});
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Line control
  // ---------------------------------------------------------------------------

  // A response with no outstanding request is dropped at the port, so it
  // never displaces a held line.
  assign r0_keep = r0_valid && slot_keep_line[r0_id];
  assign r1_keep = r1_valid && slot_keep_line[r1_id];

  // When both held lines are still needed, a line that waits for its fill
  // outlives one that does not.
  assign r1_first = r1_keep && slot_fill_due[r1_id] && !slot_fill_due[r0_id];

  // The two gate enables select from per-slot vectors that depend on flops
  // only, so md_rsp_id passes a 16-to-1 select and one AND on its way to the
  // gates. Keep holds the vectors as nets, because synthesis does not know
  // that md_rsp_id arrives late and would otherwise fold the select into
  // the deeper logic behind them.
  (* keep *)
  logic [15:0] arrive_slots;
  (* keep *)
  logic [15:0] shift_slots;

  assign arrive_slots = slot_waiting;
  assign shift_slots  = slot_waiting & {16{r0_keep && !r1_first}};

  assign arrive = md_rsp_valid && arrive_slots[md_rsp_id];
  assign shift  = md_rsp_valid && shift_slots[md_rsp_id];

  assign lines_full = r0_keep && r1_keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r0_valid           <= 1'b0;
      r0_fresh           <= 1'b0;
      r1_valid           <= 1'b0;
      err_stray_response <= 1'b0;
    end else begin
      err_stray_response <= md_rsp_valid && !arrive;
      r0_fresh           <= arrive;
      if (arrive) begin
        r0_valid <= 1'b1;
      end else begin
        r0_valid <= r0_keep;
      end
      if (shift) begin
        r1_valid <= 1'b1;
      end else begin
        r1_valid <= r1_keep;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Line data, clock gated
  // ---------------------------------------------------------------------------

  ive_clock_gate u_cg_line0 (
    .clk         (clk),
    .enable      (arrive),
    .test_enable (scan_en),
    .gated_clk   (r0_clk)
  );

  ive_clock_gate u_cg_line1 (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (r1_clk)
  );

  always_ff @(posedge r0_clk) begin
    r0_id   <= md_rsp_id;
    r0_mac  <= md_rsp_mac;
    r0_data <= md_rsp_data;
  end

  always_ff @(posedge r1_clk) begin
    r1_id   <= r0_id;
    r1_data <= r0_data;
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign fresh_next  = arrive;
  assign fresh_valid = r0_fresh;
  assign fresh_mac   = r0_mac;
  assign fresh_data  = r0_data;

  assign line0_valid = r0_valid;
  assign line0_id    = r0_id;
  assign line1_valid = r1_valid;
  assign line1_id    = r1_id;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      held[s] = (r0_valid && r0_id == 4'(s)) || (r1_valid && r1_id == 4'(s));
    end
  end

  // Held line lookups
  always_comb begin
    line_join_hit   = 1'b0;
    line_join_field = field_of(r1_data, line_join_index);
    if (r0_valid && r0_id == line_join_slot) begin
      line_join_hit   = 1'b1;
      line_join_field = field_of(r0_data, line_join_index);
    end else if (r1_valid && r1_id == line_join_slot) begin
      line_join_hit = 1'b1;
    end
  end

  always_comb begin
    walk_join_hit   = 1'b0;
    walk_join_field = field_of(r1_data, walk_join_index);
    if (r0_valid && r0_id == walk_join_slot) begin
      walk_join_hit   = 1'b1;
      walk_join_field = field_of(r0_data, walk_join_index);
    end else if (r1_valid && r1_id == walk_join_slot) begin
      walk_join_hit = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Fill data
  // ---------------------------------------------------------------------------

  // The held line that a fill reads is chosen a cycle ahead, from the next
  // state of the first held line and the next fill candidate, so that the
  // 512-bit select starts at a flop.
  logic fill_from_r0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_from_r0 <= 1'b0;
    end else if (arrive) begin
      fill_from_r0 <= md_rsp_id == fill_slot_next;
    end else begin
      fill_from_r0 <= r0_keep && r0_id == fill_slot_next;
    end
  end

  assign fill_data = fill_from_r0 ? r0_data : r1_data;

endmodule
