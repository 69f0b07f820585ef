// =============================================================================
// ive_fetch.sv : metadata fetch slots, credits and request issue
// =============================================================================

module ive_fetch (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Allocation: MAC line and counter line ports
  input  logic              alloc_mac_valid,
  input  logic [3:0]        alloc_mac_slot,
  input  logic [37:0]       alloc_mac_addr,
  input  logic              alloc_ctr_valid,
  input  logic [3:0]        alloc_ctr_slot,
  input  logic [37:0]       alloc_ctr_addr,
  input  logic [2:0]        alloc_ctr_index,
  input  logic              alloc_ctr_root,
  input  logic [63:0]       alloc_ctr_expected,

  // Walk step result for the open slot of the walk
  input  logic              child_valid,
  input  logic [3:0]        child_slot,
  input  logic              child_link,
  input  logic [3:0]        child_parent,
  input  logic              child_expected_valid,
  input  logic [63:0]       child_expected,
  input  logic              child_parent_fail,

  // Invalidate, matched on the walk port
  input  logic              inv_valid,
  input  logic [15:0]       inv_match,

  // Response stage
  input  logic              fresh_next,
  input  logic              fresh_valid,
  input  logic [63:0]       fresh_mac,
  input  logic [511:0]      fresh_data,
  input  logic [15:0]       held,
  input  logic [3:0]        md_rsp_id,

  // Cache fill
  input  logic              fill_issue,
  input  logic [3:0]        fill_slot,
  input  logic              fill_hold,

  // Request port
  output logic              md_req_valid,
  output logic [3:0]        md_req_id,
  output logic [37:0]       md_req_addr,
  input  logic              md_req_credit,

  // Slot state
  output logic [15:0][37:0] slot_addr,
  output logic [15:0]       slot_matchable,
  output logic [15:0]       slot_resolved,
  output logic [15:0]       slot_fail,
  output logic [15:0]       slot_resolve_now,
  output logic [15:0]       slot_fail_now,
  output logic [15:0]       slot_waiting,
  output logic [15:0]       slot_fill_ready,
  output logic [15:0]       slot_keep_line,
  output logic [15:0]       slot_fill_due,
  output logic [15:0]       resolve_pulse,
  output logic [15:0]       resolve_fail,
  output logic [4:0]        free_count,
  output logic [3:0]        free_first,
  output logic [3:0]        free_second
);

  // ---------------------------------------------------------------------------
  // Slot registers
  // ---------------------------------------------------------------------------

  logic [15:0]       busy;
  logic [15:0]       is_mac;
  logic [15:0]       match_off;
  logic [15:0]       no_fill;
  logic [15:0]       req_pending;
  logic [15:0]       req_out;
  logic [15:0]       rsp_got;
  logic [15:0]       expected_ok;
  logic [15:0]       expected_wait;
  logic [15:0]       parent_wait;
  logic [15:0]       parent_fail;
  logic [15:0]       walk_open;
  logic [15:0]       resolved;
  logic [15:0]       failed;
  logic [15:0]       filled;
  logic [15:0][1:0]  idle_count;
  logic [15:0]       compare_ok;
  logic [15:0][37:0] addr;
  logic [15:0][63:0] value;
  logic [15:0][2:0]  expected_index;
  logic [15:0][3:0]  parent_slot;

  logic [15:0]       free_now;

  function automatic logic [3:0] first_set(input logic [15:0] vec);
    first_set = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (vec[i]) begin
        first_set = 4'(i);
      end
    end
  endfunction

  function automatic logic [63:0] field_of(input logic [511:0] line, input logic [2:0] index);
    field_of = 64'd0;
    for (int j = 0; j < 8; j++) begin
      field_of = field_of | (line[64*j +: 64] & {64{index == 3'(j)}});
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Response slot ID
  // ---------------------------------------------------------------------------

  // Own copy of the response stage's slot ID register. The fetch table sits
  // beside the response stage, so the copy loads with that register and
  // equals it in every cycle. It carries keep like the other copies.
  logic [3:0] fresh_id;

  (* keep *)
  always_ff @(posedge clk) begin
    if (fresh_next) begin
      fresh_id <= md_rsp_id;
    end
  end

  // ---------------------------------------------------------------------------
  // Own compare
  // ---------------------------------------------------------------------------

  // A slot keeps one 64-bit value, the first of its computed and its expected
  // MAC to arrive, and compares the second against it as it arrives.
  logic [15:0]       rsp_now;
  logic [15:0]       child_now;
  logic [15:0]       parent_now;
  logic [15:0]       ctr_now;
  logic [15:0]       value_load;
  logic [15:0]       compare_now;
  logic [15:0][63:0] arriving;
  logic [15:0][63:0] compared;
  logic [15:0]       arriving_equal;
  logic [15:0]       value_clk;

  // A slot is allocated only while free, and a free slot has no response,
  // walk step or parent line due, so an allocation never meets a compare.
  // The compare therefore leaves the allocation out, which keeps the
  // lookup's result off the path to compare_ok.
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      rsp_now[s]    = fresh_valid && fresh_id == 4'(s);
      child_now[s]  = child_valid && child_slot == 4'(s) && child_expected_valid;
      parent_now[s] = fresh_valid && expected_wait[s] && parent_slot[s] == fresh_id;
      ctr_now[s]    = alloc_ctr_valid && alloc_ctr_slot == 4'(s);

      compared[s] = field_of(fresh_data, expected_index[s]) & {64{parent_now[s]}};
      if (rsp_now[s]) begin
        compared[s] = fresh_mac;
      end else if (child_now[s]) begin
        compared[s] = child_expected;
      end

      arriving[s] = compared[s];
      if (ctr_now[s] && !rsp_now[s] && !child_now[s]) begin
        arriving[s] = alloc_ctr_expected;
      end

      // The computed MAC and the walk's expected MAC can land together
      compare_now[s] = (rsp_now[s] && (expected_ok[s] || child_now[s]))
                       || ((child_now[s] || parent_now[s]) && rsp_got[s]);
      value_load[s]  = ctr_now[s] || ((rsp_now[s] || child_now[s] || parent_now[s]) && !compare_now[s]);
    end
  end

  for (genvar s = 0; s < 16; s++) begin : g_value
    ive_mac_cmp u_cmp (
      .mac_a (compared[s]),
      .mac_b ((rsp_now[s] && child_now[s]) ? child_expected : value[s]),
      .equal (arriving_equal[s])
    );

    ive_clock_gate u_cg_value (
      .clk         (clk),
      .enable      (value_load[s]),
      .test_enable (scan_en),
      .gated_clk   (value_clk[s])
    );

    logic [63:0] value_q;

    always_ff @(posedge value_clk[s]) begin
      value_q <= arriving[s];
    end

    assign value[s] = value_q;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 16; s++) begin
      if (compare_now[s]) begin
        compare_ok[s] <= arriving_equal[s];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Resolution
  // ---------------------------------------------------------------------------

  // A counter slot resolves after its own compare and its parent, and fails
  // when either fails, so a failure reaches every slot below it.
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      slot_resolve_now[s] = busy[s] && !resolved[s] && rsp_got[s]
                            && (is_mac[s] || (expected_ok[s] && !parent_wait[s] && !walk_open[s]));
      slot_fail_now[s]    = !is_mac[s] && (parent_fail[s] || !compare_ok[s]);
    end
  end

  assign slot_addr     = addr;
  assign slot_resolved = resolved;
  assign slot_fail     = failed;
  // A slot stops waiting in its fresh cycle, before rsp_got is set, so that
  // a duplicate response in that cycle is stray
  assign slot_waiting  = busy & req_out & ~rsp_got & ~rsp_now;

  // A MAC line is a fill candidate from its response cycle on. Back-to-back
  // responses push it out of the response stage at the end of the next
  // cycle, which is when its fill must go out.
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      slot_matchable[s]  = busy[s] && !match_off[s] && (!rsp_got[s] || held[s]);
      slot_fill_ready[s] = busy[s] && (rsp_got[s] || rsp_now[s]) && held[s] && !filled[s] && !no_fill[s]
                           && !fill_hold && (is_mac[s] || (resolved[s] && !failed[s]));
      slot_keep_line[s]  = busy[s] && !match_off[s]
                           && (!resolved[s]
                               || (!filled[s] && !no_fill[s] && !fill_hold && (is_mac[s] || !failed[s])));
      slot_fill_due[s]   = busy[s] && (rsp_got[s] || rsp_now[s]) && !filled[s] && !no_fill[s]
                           && (is_mac[s] || (resolved[s] && !failed[s]));
      free_now[s]        = busy[s] && resolved[s] && !slot_matchable[s] && (idle_count[s] == 2'd3);
    end
  end

  // ---------------------------------------------------------------------------
  // Free slots
  // ---------------------------------------------------------------------------

  logic [15:0] free_vec;
  logic [15:0] free_rest;

  assign free_vec    = ~busy;
  assign free_first  = first_set(free_vec);
  assign free_rest   = free_vec & ~(16'd1 << free_first);
  assign free_second = first_set(free_rest);

  always_comb begin
    free_count = 5'd0;
    for (int s = 0; s < 16; s++) begin
      free_count = free_count + 5'(free_vec[s]);
    end
  end

  // ---------------------------------------------------------------------------
  // Credits and request issue
  // ---------------------------------------------------------------------------

  logic        credit_in;
  logic [4:0]  credit_count;
  logic        issue;
  logic [3:0]  issue_slot;
  logic [37:0] issue_addr;
  logic        issue_pending;
  logic        issue_ctr;
  logic        issue_mac;
  logic [15:0] issue_after;
  logic [15:0] pending_after;

  // Pending slots go first, in turn from the one after the last pending slot
  // issued, then a counter line allocated this cycle. Lowest slot first
  // would let newer walks on low slots pass an older slot without bound.
  always_comb begin
    pending_after = req_pending & issue_after;
    issue_pending = |req_pending;
    issue_ctr     = !issue_pending && alloc_ctr_valid;
    issue_mac     = !issue_pending && !alloc_ctr_valid && alloc_mac_valid;
    issue         = (credit_count != 5'd0) && (issue_pending || alloc_ctr_valid || alloc_mac_valid);
    issue_slot    = (|pending_after) ? first_set(pending_after) : first_set(req_pending);
    issue_addr    = addr[issue_slot];
    if (issue_ctr) begin
      issue_slot = alloc_ctr_slot;
      issue_addr = alloc_ctr_addr;
    end else if (issue_mac) begin
      issue_slot = alloc_mac_slot;
      issue_addr = alloc_mac_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in    <= 1'b0;
      credit_count <= 5'd0;
      md_req_valid <= 1'b0;
      issue_after  <= '1;
    end else begin
      credit_in    <= md_req_credit;
      md_req_valid <= issue;
      if (issue && issue_pending) begin
        issue_after <= ~((16'd2 << issue_slot) - 16'd1);
      end
      if (credit_in && !issue && credit_count != 5'd16) begin
        credit_count <= credit_count + 5'd1;
      end else if (!credit_in && issue) begin
        credit_count <= credit_count - 5'd1;
      end
    end
  end

  logic issue_clk;

  ive_clock_gate u_cg_issue (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    md_req_id   <= issue_slot;
    md_req_addr <= issue_addr;
  end

  // ---------------------------------------------------------------------------
  // Resolution broadcast
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolve_pulse <= '0;
      resolve_fail  <= '0;
    end else begin
      resolve_pulse <= slot_resolve_now;
      resolve_fail  <= slot_resolve_now & slot_fail_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot control
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy          <= '0;
      is_mac        <= '0;
      match_off     <= '0;
      no_fill       <= '0;
      req_pending   <= '0;
      req_out       <= '0;
      rsp_got       <= '0;
      expected_ok   <= '0;
      expected_wait <= '0;
      parent_wait   <= '0;
      parent_fail   <= '0;
      walk_open     <= '0;
      resolved      <= '0;
      failed        <= '0;
      filled        <= '0;
      idle_count    <= '0;
    end else begin
      for (int s = 0; s < 16; s++) begin

        // Response arrival
        if (fresh_valid && fresh_id == 4'(s)) begin
          rsp_got[s] <= 1'b1;
          req_out[s] <= 1'b0;
        end

        // Expected MAC from the parent line as it arrives
        if (fresh_valid && expected_wait[s] && parent_slot[s] == fresh_id) begin
          expected_ok[s]   <= 1'b1;
          expected_wait[s] <= 1'b0;
        end

        // Parent outcome
        if (parent_wait[s] && slot_resolve_now[parent_slot[s]]) begin
          parent_wait[s] <= 1'b0;
          parent_fail[s] <= parent_fail[s] | slot_fail_now[parent_slot[s]];
        end

        // Walk step result
        if (child_valid && child_slot == 4'(s)) begin
          walk_open[s]   <= 1'b0;
          parent_fail[s] <= child_parent_fail;
          if (child_link) begin
            parent_wait[s] <= 1'b1;
          end
          if (child_expected_valid) begin
            expected_ok[s] <= 1'b1;
          end else begin
            expected_wait[s] <= 1'b1;
          end
        end

        // Request issue
        if (issue && issue_slot == 4'(s)) begin
          req_pending[s] <= 1'b0;
          req_out[s]     <= 1'b1;
        end

        // Own resolution
        if (slot_resolve_now[s]) begin
          resolved[s] <= 1'b1;
          failed[s]   <= slot_fail_now[s];
        end

        // Invalidate takes the slot out of the address match
        if (inv_valid && inv_match[s]) begin
          match_off[s] <= 1'b1;
          no_fill[s]   <= 1'b1;
        end

        if (fill_issue && fill_slot == 4'(s)) begin
          filled[s] <= 1'b1;
        end

        if (busy[s] && resolved[s] && !slot_matchable[s]) begin
          if (idle_count[s] != 2'd3) begin
            idle_count[s] <= idle_count[s] + 2'd1;
          end
        end else begin
          idle_count[s] <= 2'd0;
        end

        if (free_now[s]) begin
          busy[s] <= 1'b0;
        end

        // Allocation
        if (alloc_mac_valid && alloc_mac_slot == 4'(s)) begin
          busy[s]          <= 1'b1;
          is_mac[s]        <= 1'b1;
          match_off[s]     <= 1'b0;
          no_fill[s]       <= 1'b0;
          req_pending[s]   <= !(issue && issue_mac);
          req_out[s]       <= issue && issue_mac;
          rsp_got[s]       <= 1'b0;
          expected_ok[s]   <= 1'b0;
          expected_wait[s] <= 1'b0;
          parent_wait[s]   <= 1'b0;
          parent_fail[s]   <= 1'b0;
          walk_open[s]     <= 1'b0;
          resolved[s]      <= 1'b0;
          failed[s]        <= 1'b0;
          filled[s]        <= 1'b0;
          idle_count[s]    <= 2'd0;
        end
        if (alloc_ctr_valid && alloc_ctr_slot == 4'(s)) begin
          busy[s]          <= 1'b1;
          is_mac[s]        <= 1'b0;
          match_off[s]     <= 1'b0;
          no_fill[s]       <= 1'b0;
          req_pending[s]   <= !(issue && issue_ctr);
          req_out[s]       <= issue && issue_ctr;
          rsp_got[s]       <= 1'b0;
          expected_ok[s]   <= alloc_ctr_root;
          expected_wait[s] <= 1'b0;
          parent_wait[s]   <= 1'b0;
          parent_fail[s]   <= 1'b0;
          walk_open[s]     <= !alloc_ctr_root;
          resolved[s]      <= 1'b0;
          failed[s]        <= 1'b0;
          filled[s]        <= 1'b0;
          idle_count[s]    <= 2'd0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot data
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int s = 0; s < 16; s++) begin
      if (child_valid && child_slot == 4'(s) && child_link) begin
        parent_slot[s] <= child_parent;
      end
    end
  end

  logic [15:0] alloc_clk;

  for (genvar s = 0; s < 16; s++) begin : g_addr
    ive_clock_gate u_cg_alloc (
      .clk         (clk),
      .enable      (ctr_now[s] || (alloc_mac_valid && alloc_mac_slot == 4'(s))),
      .test_enable (scan_en),
      .gated_clk   (alloc_clk[s])
    );

    logic [37:0] addr_q;
    logic [2:0]  index_q;

    // The field index matters for counter slots only
    always_ff @(posedge alloc_clk[s]) begin
      addr_q  <= ctr_now[s] ? alloc_ctr_addr : alloc_mac_addr;
      index_q <= alloc_ctr_index;
    end

    assign addr[s]           = addr_q;
    assign expected_index[s] = index_q;
  end

endmodule
