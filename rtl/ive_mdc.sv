// =============================================================================
// ive_mdc.sv : metadata cache lookup pipeline, fills and invalidates
// =============================================================================

module ive_mdc (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Configuration
  input  logic [3:0]        cfg_levels,
  input  logic [29:0]       cfg_mac_base,
  input  logic [359:0]      cfg_level_base,
  input  logic [511:0]      cfg_root,

  // Lookup queue
  input  logic              lq_valid,
  input  logic [5:0]        lq_entry,
  input  logic [37:0]       lq_addr,
  output logic              lq_issue,
  output logic              lq_commit,
  output logic              lq_rewind,

  // Invalidate port
  input  logic              inv_valid,
  output logic              inv_ready,
  input  logic [37:0]       inv_addr,
  input  logic              idle_next,
  output logic              fetch_inv_valid,
  output logic [15:0]       fetch_inv_match,

  // MBIST
  input  logic              mbist_req,
  input  logic              mbist_sel,
  output logic              mbist_grant,

  // Macros
  output logic [1:0]        tag_ce,
  output logic [1:0]        tag_we,
  output logic [7:0]        tag_addr,
  output logic [33:0]       tag_wdata,
  input  logic [1:0][33:0]  tag_rdata,
  output logic [1:0]        data_ce,
  output logic [1:0]        data_we,
  output logic [7:0]        data_addr,
  output logic [511:0]      data_wdata,

  // Slice field select
  output logic              read_way,
  output logic [2:0]        read_index,
  output logic              group_load,
  output logic [2:0]        group_index,
  input  logic [3:0][63:0]  slice_read_field,
  input  logic [3:0][63:0]  slice_group_field,

  // Fetch table state
  input  logic [15:0][37:0] slot_addr,
  input  logic [15:0]       slot_matchable,
  input  logic [15:0]       slot_resolved,
  input  logic [15:0]       slot_fail,
  input  logic [15:0]       slot_resolve_now,
  input  logic [15:0]       slot_fail_now,
  input  logic [15:0]       slot_fill_ready,
  input  logic              lines_full,
  input  logic              rsp_pending,
  input  logic [4:0]        free_count,
  input  logic [3:0]        free_first,
  input  logic [3:0]        free_second,

  // Fetch table commands
  output logic              alloc_mac_valid,
  output logic [3:0]        alloc_mac_slot,
  output logic [37:0]       alloc_mac_addr,
  output logic              alloc_ctr_valid,
  output logic [3:0]        alloc_ctr_slot,
  output logic [37:0]       alloc_ctr_addr,
  output logic [2:0]        alloc_ctr_index,
  output logic              alloc_ctr_root,
  output logic [63:0]       alloc_ctr_expected,
  output logic              child_valid,
  output logic [3:0]        child_slot,
  output logic              child_link,
  output logic [3:0]        child_parent,
  output logic              child_expected_valid,
  output logic [63:0]       child_expected,
  output logic              child_parent_fail,
  output logic              fill_issue,
  output logic [3:0]        fill_slot,
  output logic [3:0]        fill_slot_next,
  output logic              fill_hold,

  // Response stage
  input  logic              fresh_valid,
  input  logic [3:0]        md_rsp_id,
  input  logic [511:0]      fresh_data,
  input  logic              line0_valid,
  input  logic [3:0]        line0_id,
  input  logic              line1_valid,
  input  logic [3:0]        line1_id,
  output logic [3:0]        line_join_slot,
  output logic [2:0]        line_join_index,
  input  logic              line_join_hit,
  input  logic [63:0]       line_join_field,
  output logic [3:0]        walk_join_slot,
  output logic [2:0]        walk_join_index,
  input  logic              walk_join_hit,
  input  logic [63:0]       walk_join_field,
  input  logic [511:0]      fill_data,

  // Queue entry result
  output logic              done_valid,
  output logic [5:0]        done_entry,
  output logic [37:0]       done_line,
  output logic              done_stored_valid,
  output logic [63:0]       done_stored,
  output logic [3:0]        done_slot,
  output logic              done_fail,

  // Tracker row
  output logic              row_set_valid,
  output logic [5:0]        row_set_entry,
  output logic [3:0]        row_set_slot,

  output logic              ev_hit
);

  // ---------------------------------------------------------------------------
  // Address functions
  // ---------------------------------------------------------------------------

  function automatic logic [63:0] field_of(input logic [511:0] line, input logic [2:0] index);
    field_of = 64'd0;
    for (int j = 0; j < 8; j++) begin
      field_of = field_of | (line[64*j +: 64] & {64{index == 3'(j)}});
    end
  endfunction

  function automatic logic [63:0] root_of(input logic [2:0] index);
    root_of = cfg_root[64*index +: 64];
  endfunction

  // Line address of counter level k for data line a
  function automatic logic [37:0] level_addr(input logic [3:0] level, input logic [37:0] line);
    logic [37:0] shifted;
    logic [29:0] base;
    shifted = line >> (6'd3 * {2'b00, level} + 6'd3);
    base    = cfg_level_base[30*level +: 30];
    level_addr = {base + shifted[37:8], shifted[7:0]};
  endfunction

  // Field of the level-k line within its parent
  function automatic logic [2:0] index_of(input logic [3:0] level, input logic [37:0] line);
    logic [40:0] padded;
    padded   = {3'b000, line};
    index_of = padded[3*level + 3 +: 3];
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] vec);
    encode = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (vec[i]) begin
        encode = 4'(i);
      end
    end
  endfunction

  logic [3:0] levels_top;

  assign levels_top = cfg_levels - 4'd1;

  // Own copy of the response stage's slot ID, loaded from md_rsp_id in every
  // cycle as in ive_vq, and kept apart from the other copies
  logic [3:0] fresh_id;

  (* keep *)
  always_ff @(posedge clk) begin
    fresh_id <= md_rsp_id;
  end

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  logic [255:0][1:0] valid_bits;
  logic [255:0]      lru;

  // Last MAC line register
  logic              group_valid;
  logic [34:0]       group_key;
  logic              group_mac_hit;
  logic              group_l0_hit;

  // Walk
  logic              walk_active;
  logic              walk_busy;
  logic [3:0]        walk_level;
  logic [3:0]        walk_child;
  logic [37:0]       walk_line;
  logic [37:0]       walk_addr;
  logic [2:0]        walk_index;

  // Invalidate
  logic              inv_pending;
  logic              inv_sent;
  logic              inv_first;
  logic [37:0]       inv_addr_q;

  // Fill candidate with its victim way
  logic              fill_valid_q;
  logic [3:0]        fill_slot_q;
  logic [7:0]        fill_set_q;
  logic [29:0]       fill_tag_q;
  logic [1:0]        fill_victim_q;
  logic [1:0]        fill_valid_bits_q;

  logic              lq_hold;
  logic              block;
  logic              s1_issue_walk;

  assign block     = mbist_req || mbist_sel;
  assign fill_hold = block;

  // ---------------------------------------------------------------------------
  // Stage registers
  // ---------------------------------------------------------------------------

  localparam logic [1:0] OWNER_NONE = 2'd0;
  localparam logic [1:0] OWNER_LINE = 2'd1;
  localparam logic [1:0] OWNER_WALK = 2'd2;
  localparam logic [1:0] OWNER_INV  = 2'd3;

  logic [1:0]  s1_owner;
  logic [7:0]  s1_set;
  logic [29:0] s1_tag_a;
  logic [2:0]  s1_index;

  logic        l1_valid;
  logic        l1_macro;
  logic        l1_region;
  logic [5:0]  l1_entry;
  logic [37:0] l1_line;
  logic [29:0] l1_mac_tag;
  logic [29:0] l1_l0_tag;
  logic [37:0] l1_mac_addr;
  logic [37:0] l1_l0_addr;

  logic        w1_valid;

  logic        l2_valid;
  logic        l2_region;
  logic [5:0]  l2_entry;
  logic [37:0] l2_line;
  logic [29:0] l2_mac_tag;
  logic [29:0] l2_l0_tag;
  logic [37:0] l2_mac_addr;
  logic [37:0] l2_l0_addr;
  logic        l2_mac_hit;
  logic        l2_l0_hit;
  logic [63:0] l2_field;
  logic        l2_mac_found;
  logic [3:0]  l2_mac_slot;
  logic        l2_mac_held;
  logic [63:0] l2_mac_held_field;
  logic        l2_l0_found;
  logic [3:0]  l2_l0_slot;

  logic        w2_valid;
  logic        w2_hit;
  logic [63:0] w2_field;
  logic        w2_found;
  logic [3:0]  w2_slot;
  logic        w2_held;
  logic [63:0] w2_held_field;

  // Allocations of the previous cycle, not yet visible to the S1 match
  logic        last_mac_valid;
  logic [37:0] last_mac_addr;
  logic [3:0]  last_mac_slot;
  logic        last_ctr_valid;
  logic [37:0] last_ctr_addr;
  logic [3:0]  last_ctr_slot;

  // ---------------------------------------------------------------------------
  // Lookup and walk step outcome (S2)
  // ---------------------------------------------------------------------------

  logic        mac_last0;
  logic        mac_last1;
  logic        mac_found;
  logic [3:0]  mac_slot;
  logic        l0_last0;
  logic        l0_last1;
  logic        l0_found;
  logic [3:0]  l0_slot;
  logic        need_mac;
  logic        need_l0;
  logic        line_retry;
  logic        line_done;
  logic [3:0]  new_mac_slot;
  logic [3:0]  new_l0_slot;
  logic        mac_from_fresh;
  logic        walk_start;

  assign mac_last0 = last_mac_valid && last_mac_addr == l2_mac_addr;
  assign mac_last1 = last_ctr_valid && last_ctr_addr == l2_mac_addr;
  assign mac_found = l2_mac_found || mac_last0 || mac_last1;
  assign mac_slot  = l2_mac_found ? l2_mac_slot : (mac_last0 ? last_mac_slot : last_ctr_slot);
  assign l0_last0  = last_mac_valid && last_mac_addr == l2_l0_addr;
  assign l0_last1  = last_ctr_valid && last_ctr_addr == l2_l0_addr;
  assign l0_found  = l2_l0_found || l0_last0 || l0_last1;
  assign l0_slot   = l2_l0_found ? l2_l0_slot : (l0_last0 ? last_mac_slot : last_ctr_slot);

  assign need_mac = !l2_region && !l2_mac_hit && !mac_found;
  assign need_l0  = !l2_region && !l2_l0_hit && !l0_found;

  // A miss that needs a new slot waits while another walk holds the token
  assign line_retry = l2_valid && (need_mac || need_l0)
                      && (walk_active
                          || free_count == 5'd0
                          || (need_mac && need_l0 && free_count < 5'd2));
  assign line_done  = l2_valid && !line_retry;

  assign new_mac_slot   = free_first;
  assign new_l0_slot    = need_mac ? free_second : free_first;
  assign mac_from_fresh = fresh_valid && fresh_id == mac_slot;
  assign walk_start     = line_done && need_l0 && cfg_levels != 4'd1;

  assign lq_commit = line_done;
  assign lq_rewind = line_retry;

  always_comb begin
    done_valid        = line_done;
    done_entry        = l2_entry;
    done_line         = l2_line;
    done_stored_valid = l2_region || l2_mac_hit || (mac_found && (l2_mac_held || mac_from_fresh));
    done_slot         = need_mac ? new_mac_slot : mac_slot;
    done_fail         = l2_region || (l0_found && slot_resolved[l0_slot] && slot_fail[l0_slot]);
    if (l2_mac_hit) begin
      done_stored = l2_field;
    end else if (l2_mac_held) begin
      done_stored = l2_mac_held_field;
    end else begin
      done_stored = field_of(fresh_data, l2_line[2:0]);
    end
  end

  assign row_set_valid = line_done && !l2_region && !l2_l0_hit && (need_l0 || !slot_resolved[l0_slot]);
  assign row_set_entry = l2_entry;
  assign row_set_slot  = need_l0 ? new_l0_slot : l0_slot;

  assign ev_hit = line_done && !l2_region && l2_mac_hit && l2_l0_hit;

  // Walk step
  logic        walk_top;
  logic        walk_need;
  logic        walk_retry;
  logic        walk_done;
  logic        walk_end;
  logic [3:0]  parent;
  logic        parent_done;
  logic        parent_fail;
  logic        parent_fresh;
  logic [2:0]  walk_next_index;

  assign walk_top        = walk_level == levels_top;
  assign walk_need       = !w2_hit && !w2_found;
  assign walk_retry      = w2_valid && walk_need && free_count == 5'd0;
  assign walk_done       = w2_valid && !walk_retry;
  assign walk_end        = walk_done && (w2_hit || w2_found || walk_top);
  assign parent          = w2_slot;
  assign parent_done     = slot_resolved[parent] || slot_resolve_now[parent];
  assign parent_fail     = slot_resolved[parent] ? slot_fail[parent] : slot_fail_now[parent];
  assign parent_fresh    = fresh_valid && fresh_id == parent;
  assign walk_next_index = index_of(walk_level, walk_line);

  always_comb begin
    child_valid          = walk_done;
    child_slot           = walk_child;
    child_link           = 1'b0;
    child_parent         = free_first;
    child_expected_valid = 1'b1;
    child_expected       = w2_field;
    child_parent_fail    = 1'b0;
    if (!w2_hit && w2_found) begin
      child_parent   = parent;
      child_expected = w2_held ? w2_held_field : field_of(fresh_data, walk_index);
      if (parent_done) begin
        child_parent_fail = parent_fail;
      end else begin
        child_link           = 1'b1;
        child_expected_valid = w2_held || parent_fresh;
      end
    end else if (walk_need) begin
      child_link           = 1'b1;
      child_expected_valid = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Allocation
  // ---------------------------------------------------------------------------

  always_comb begin
    alloc_mac_valid    = line_done && need_mac;
    alloc_mac_slot     = new_mac_slot;
    alloc_mac_addr     = l2_mac_addr;
    alloc_ctr_valid    = 1'b0;
    alloc_ctr_slot     = new_l0_slot;
    alloc_ctr_addr     = l2_l0_addr;
    alloc_ctr_index    = l2_line[5:3];
    alloc_ctr_root     = cfg_levels == 4'd1;
    alloc_ctr_expected = root_of(l2_line[5:3]);
    if (line_done && need_l0) begin
      alloc_ctr_valid = 1'b1;
    end else if (walk_done && walk_need) begin
      alloc_ctr_valid    = 1'b1;
      alloc_ctr_slot     = free_first;
      alloc_ctr_addr     = walk_addr;
      alloc_ctr_index    = walk_next_index;
      alloc_ctr_root     = walk_top;
      alloc_ctr_expected = root_of(walk_next_index);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_mac_valid <= 1'b0;
      last_ctr_valid <= 1'b0;
    end else begin
      last_mac_valid <= alloc_mac_valid;
      last_ctr_valid <= alloc_ctr_valid;
    end
  end

  always_ff @(posedge clk) begin
    last_mac_addr <= alloc_mac_addr;
    last_mac_slot <= alloc_mac_slot;
    last_ctr_addr <= alloc_ctr_addr;
    last_ctr_slot <= alloc_ctr_slot;
  end

  // ---------------------------------------------------------------------------
  // Walk token
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_busy   <= 1'b0;
    end else begin
      if (walk_start) begin
        walk_active <= 1'b1;
      end else if (walk_end) begin
        walk_active <= 1'b0;
      end
      if (s1_issue_walk) begin
        walk_busy <= 1'b1;
      end else if (w2_valid) begin
        walk_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_start) begin
      walk_level <= 4'd1;
      walk_child <= new_l0_slot;
      walk_line  <= l2_line;
      walk_addr  <= level_addr(4'd1, l2_line);
      walk_index <= l2_line[5:3];
    end else if (walk_done && walk_need && !walk_top) begin
      walk_level <= walk_level + 4'd1;
      walk_child <= free_first;
      walk_addr  <= level_addr(walk_level + 4'd1, walk_line);
      walk_index <= walk_next_index;
    end
  end

  // ---------------------------------------------------------------------------
  // Arbitration and macro access (A)
  // ---------------------------------------------------------------------------

  logic        inv_go;
  logic        walk_go;
  logic        line_ok;
  logic        line_region;
  logic        line_cover;
  logic        line_macro;
  logic        line_macro_ok;
  logic        line_go;
  logic        fill_ok;
  logic        fill_go;
  logic        fill_ready;
  logic        fill_free;
  logic        fill_line_set;
  logic        fill_want_q;
  logic        fill_risk;
  logic        fill_wait_set;
  logic [1:0]  ways_used;
  logic [1:0]  victim;
  logic        s1_update;
  logic [1:0]  fill_way_bits;
  logic [7:0]  op_set;
  logic [29:0] line_mac_tag;
  logic [29:0] line_l0_tag;
  logic [37:0] region_bits;

  // No lookup starts between the acceptance of an invalidate and its update
  // of the valid bits, so the group register cannot serve a stale line.
  assign inv_go  = inv_pending && !inv_sent && !block;
  assign walk_go = walk_active && !walk_busy && free_count != 5'd0 && !block;
  assign line_ok = lq_valid && !lq_hold && !block && !line_retry && !inv_pending;

  // Lines outside the protected region fault without a lookup
  assign region_bits = lq_addr >> (6'd3 * {2'b00, cfg_levels} + 6'd3);
  assign line_region = region_bits != 38'd0;

  // The group register, or a lookup of the same group one stage ahead,
  // serves the line without a macro access. The register serves only when
  // no macro lookup is one stage ahead, because that lookup reloads it at
  // the end of this cycle with another group's line.
  assign line_cover  = (group_valid && group_key == lq_addr[37:3] && !(l1_valid && l1_macro))
                       || (l1_valid && l1_macro && l1_line[37:3] == lq_addr[37:3]);

  // A covered line of the set being filled waits out the fill cycle. While
  // a fill into a full set is at risk, no new macro lookup of that set
  // starts, so that lookups cannot hold the fill back.
  assign fill_wait_set = fill_want_q && !fill_free && fill_line_set && fill_risk;
  assign line_macro_ok = !line_region && !line_cover && !inv_go && !walk_go && !fill_wait_set;
  assign line_macro    = line_ok && line_macro_ok && !fill_go;
  assign line_go       = line_ok && (line_region || (line_cover && !fill_line_set)
                                     || ((line_cover || line_macro_ok) && !fill_go));
  assign lq_issue      = line_go;

  assign line_mac_tag = cfg_mac_base + {3'b000, lq_addr[37:11]};
  assign line_l0_tag  = cfg_level_base[29:0] + {3'b000, lq_addr[37:11]};

  assign s1_issue_walk = walk_go && !inv_go && !fill_go;

  // A fill that replaces a valid line waits for the lookups of its set, so
  // that lines in flight keep the ways that they found. Once both held
  // lines wait for fills while a request is outstanding, the next response
  // would push the older line out, so the fill waits for no lookup at all.
  // A fill into a free way waits only for an invalidate of its set, for the
  // same reason. A lookup that read the set before such a fill joins the
  // held line.
  assign s1_update     = s1_owner != OWNER_NONE;
  assign fill_free     = !(&fill_valid_bits_q);
  assign fill_line_set = lq_addr[10:3] == fill_set_q;
  assign fill_ready    = fill_valid_q && slot_fill_ready[fill_slot_q] && !block
                         && !(s1_owner == OWNER_INV && s1_set == fill_set_q)
                         && (fill_free || fill_risk
                             || (!(l1_valid && l1_macro && l1_line[10:3] == fill_set_q)
                                 && !(s1_update && s1_set == fill_set_q)));

  // The late line_ok meets the flop terms in the last gate
  assign fill_ok       = fill_ready && !(line_ok && fill_line_set && !fill_free && !fill_risk);

  // A fill goes ahead of the walk and new lines, because the next response
  // can push its held line out of the response stage.
  assign fill_go   = fill_ok && !inv_go;

  assign fill_issue    = fill_go;
  assign fill_slot     = fill_slot_q;
  assign victim        = fill_victim_q;
  assign fill_way_bits = fill_go ? victim : 2'b00;

  always_comb begin
    op_set = fill_set_q;
    if (inv_go) begin
      op_set = inv_addr_q[7:0];
    end else if (s1_issue_walk) begin
      op_set = walk_addr[7:0];
    end else if (line_macro) begin
      op_set = lq_addr[10:3];
    end
  end

  assign tag_addr   = op_set;
  assign data_addr  = op_set;
  assign tag_ce     = (inv_go || s1_issue_walk || line_macro) ? 2'b11 : fill_way_bits;
  assign tag_we     = fill_way_bits;
  assign tag_wdata  = {4'b0000, fill_tag_q};
  assign data_ce    = (s1_issue_walk || line_macro) ? 2'b11 : fill_way_bits;
  assign data_we    = fill_way_bits;
  assign data_wdata = fill_data;

  // Fill candidate, older held line first. The victim way is chosen here, a
  // cycle ahead of the macro write. Both held lines are looked up in
  // parallel, and the fill of this cycle only picks between them, so that
  // the issue decision stays off the valid bit read. A fill to the
  // candidate's set in this cycle, and the LRU update of a lookup of that
  // set in the tag compare, are forwarded into the choice rather than
  // dropping the candidate, because a gap of one cycle in a burst of
  // responses loses a held line. Only an invalidate of the set drops it.
  logic [1:0]       line_id_ready;
  logic [1:0][3:0]  line_id;
  logic [1:0][7:0]  line_set;
  logic [1:0][1:0]  line_valid_bits;
  logic [1:0][1:0]  line_victim;
  logic [1:0]       line_s1_lookup;
  logic [1:0]       line_s1_hazard;
  logic [1:0]       line_fill_hazard;
  logic             cand1;
  logic             cand0;
  logic [3:0]       cand_slot;
  logic [7:0]       cand_set;
  logic [1:0]       cand_valid_bits;
  logic [1:0]       cand_victim;
  logic             cand_hazard;
  logic             cand_forward;

  assign line_id[0] = line0_id;
  assign line_id[1] = line1_id;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      line_set[h]         = slot_addr[line_id[h]][7:0];
      line_valid_bits[h]  = valid_bits[line_set[h]];
      line_s1_lookup[h]   = s1_update && s1_owner != OWNER_INV && s1_set == line_set[h];
      line_s1_hazard[h]   = s1_owner == OWNER_INV && s1_set == line_set[h];
      line_fill_hazard[h] = fill_set_q == line_set[h];
      if (!line_valid_bits[h][0]) begin
        line_victim[h] = 2'b01;
      end else if (!line_valid_bits[h][1]) begin
        line_victim[h] = 2'b10;
      end else if (line_s1_lookup[h] && ways_used == 2'b01) begin
        line_victim[h] = 2'b10;
      end else if (line_s1_lookup[h] && ways_used == 2'b10) begin
        line_victim[h] = 2'b01;
      end else begin
        line_victim[h] = lru[line_set[h]] ? 2'b10 : 2'b01;
      end
    end
  end

  assign line_id_ready[0] = line0_valid && slot_fill_ready[line0_id];
  assign line_id_ready[1] = line1_valid && slot_fill_ready[line1_id];
  assign fill_risk        = &line_id_ready && rsp_pending;

  assign cand1           = line_id_ready[1] && !(fill_go && fill_slot_q == line1_id);
  assign cand0           = line_id_ready[0] && !(fill_go && fill_slot_q == line0_id);
  assign cand_slot       = cand1 ? line1_id : line0_id;
  assign fill_slot_next  = cand_slot;
  assign cand_set        = cand1 ? line_set[1] : line_set[0];
  assign cand_forward    = fill_go && (cand1 ? line_fill_hazard[1] : line_fill_hazard[0]);
  assign cand_valid_bits = cand_forward ? fill_valid_bits_q | victim
                                        : (cand1 ? line_valid_bits[1] : line_valid_bits[0]);
  assign cand_victim     = cand_forward ? {victim[0], victim[1]}
                                        : (cand1 ? line_victim[1] : line_victim[0]);
  assign cand_hazard     = cand1 ? line_s1_hazard[1] : line_s1_hazard[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid_q <= 1'b0;
      fill_want_q  <= 1'b0;
    end else begin
      fill_valid_q <= (cand1 || cand0) && !cand_hazard && !block;
      fill_want_q  <= (cand1 || cand0) && !block;
    end
  end

  // The valid bits of the candidate set are kept with the victim. They
  // cannot change before the write, for the same reason as the victim.
  always_ff @(posedge clk) begin
    fill_slot_q       <= cand_slot;
    fill_set_q        <= cand_set;
    fill_tag_q        <= slot_addr[cand_slot][37:8];
    fill_victim_q     <= cand_victim;
    fill_valid_bits_q <= cand_valid_bits;
  end

  // ---------------------------------------------------------------------------
  // S1 registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_owner <= OWNER_NONE;
      l1_valid <= 1'b0;
      w1_valid <= 1'b0;
    end else begin
      if (inv_go) begin
        s1_owner <= OWNER_INV;
      end else if (s1_issue_walk) begin
        s1_owner <= OWNER_WALK;
      end else if (line_macro) begin
        s1_owner <= OWNER_LINE;
      end else begin
        s1_owner <= OWNER_NONE;
      end
      l1_valid <= line_go;
      w1_valid <= s1_issue_walk;
    end
  end

  always_ff @(posedge clk) begin
    s1_set   <= op_set;
    s1_index <= line_macro ? lq_addr[2:0] : walk_index;
  end

  // The valid bits of the set are read in the issue cycle, so that the macro
  // cycle starts its way hit from a flop. Nothing writes them at the end of
  // a cycle that issues a lookup, a walk step or an invalidate: fills yield
  // to all three, and no lookup or walk issues in an invalidate's update
  // cycle. The selects come from flops, ahead of the late line decision.
  logic [7:0] valid_set;
  logic [1:0] s1_valid;

  assign valid_set = inv_go ? inv_addr_q[7:0] : (walk_go ? walk_addr[7:0] : lq_addr[10:3]);

  always_ff @(posedge clk) begin
    s1_valid <= valid_bits[valid_set];
  end

  logic l1_clk;

  ive_clock_gate u_cg_l1 (
    .clk         (clk),
    .enable      (line_go),
    .test_enable (scan_en),
    .gated_clk   (l1_clk)
  );

  always_ff @(posedge l1_clk) begin
    l1_macro    <= line_macro;
    l1_region   <= line_region;
    l1_entry    <= lq_entry;
    l1_line     <= lq_addr;
    l1_mac_tag  <= line_mac_tag;
    l1_l0_tag   <= line_l0_tag;
  end

  // Both lines sit in the set of the data line
  assign l1_mac_addr = {l1_mac_tag, l1_line[10:3]};
  assign l1_l0_addr  = {l1_l0_tag, l1_line[10:3]};

  // The compared tags come from registers that hold still through the macro
  // cycle: the invalidate address, the walk address or the line's stage 1.
  always_comb begin
    case (s1_owner)
      OWNER_INV:  s1_tag_a = inv_addr_q[37:8];
      OWNER_WALK: s1_tag_a = walk_addr[37:8];
      default:    s1_tag_a = l1_mac_addr[37:8];
    endcase
  end

  // ---------------------------------------------------------------------------
  // Tag compare and way select (S1)
  // ---------------------------------------------------------------------------

  logic [1:0]   set_valid;
  logic [1:0]   hit_a;
  logic [1:0]   hit_b;
  logic [63:0]  way_field;
  logic [63:0]  group_field;
  logic         s1_mac_hit;
  logic         s1_l0_hit;
  logic [63:0]  s1_field;
  logic [15:0]  mac_match;
  logic [15:0]  l0_match;
  logic [15:0]  walk_match;
  logic [37:0]  walk_key;

  // The invalidate uses the walk's match port, since no walk can run while
  // an invalidate is accepted.
  assign walk_key        = inv_first ? inv_addr_q : walk_addr;
  assign fetch_inv_match = walk_match;

  assign set_valid = s1_valid;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      hit_a[w] = set_valid[w] && tag_rdata[w][29:0] == s1_tag_a;
      hit_b[w] = set_valid[w] && tag_rdata[w][29:0] == l1_l0_addr[37:8];
    end
  end

  // Each slice selects its own fields beside its macros, so only 64 bits a
  // slice cross the macro row. The hit arrives last, as the way select.
  assign read_way    = hit_a[1];
  assign read_index  = s1_index;
  assign group_index = l1_line[2:0];

  assign way_field   = slice_read_field[0] | slice_read_field[1]
                       | slice_read_field[2] | slice_read_field[3];
  assign group_field = slice_group_field[0] | slice_group_field[1]
                       | slice_group_field[2] | slice_group_field[3];

  always_comb begin
    if (l1_macro) begin
      s1_mac_hit = |hit_a;
      s1_l0_hit  = |hit_b;
      s1_field   = way_field;
    end else begin
      s1_mac_hit = group_mac_hit;
      s1_l0_hit  = group_l0_hit;
      s1_field   = group_field;
    end
  end

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      mac_match[s]  = slot_matchable[s] && slot_addr[s] == l1_mac_addr;
      l0_match[s]   = slot_matchable[s] && slot_addr[s] == l1_l0_addr;
      walk_match[s] = slot_matchable[s] && slot_addr[s] == walk_key;
    end
  end

  assign line_join_slot  = encode(mac_match);
  assign line_join_index = l1_line[2:0];
  assign walk_join_slot  = encode(walk_match);
  assign walk_join_index = walk_index;

  always_comb begin
    ways_used = 2'b00;
    if (s1_owner == OWNER_LINE) begin
      ways_used = hit_a | hit_b;
    end else if (s1_owner == OWNER_WALK) begin
      ways_used = hit_a;
    end
  end

  // ---------------------------------------------------------------------------
  // S2 registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_valid <= 1'b0;
      w2_valid <= 1'b0;
    end else begin
      l2_valid <= l1_valid && !line_retry;
      w2_valid <= w1_valid;
    end
  end

  logic l2_clk;
  logic w2_clk;

  ive_clock_gate u_cg_l2 (
    .clk         (clk),
    .enable      (l1_valid),
    .test_enable (scan_en),
    .gated_clk   (l2_clk)
  );

  ive_clock_gate u_cg_w2 (
    .clk         (clk),
    .enable      (w1_valid),
    .test_enable (scan_en),
    .gated_clk   (w2_clk)
  );

  always_ff @(posedge l2_clk) begin
    l2_region         <= l1_region;
    l2_entry          <= l1_entry;
    l2_line           <= l1_line;
    l2_mac_tag        <= l1_mac_tag;
    l2_l0_tag         <= l1_l0_tag;
    l2_mac_hit        <= s1_mac_hit;
    l2_l0_hit         <= s1_l0_hit;
    l2_field          <= s1_field;
    l2_mac_found      <= |mac_match;
    l2_mac_slot       <= encode(mac_match);
    l2_mac_held       <= line_join_hit && |mac_match;
    l2_mac_held_field <= line_join_field;
    l2_l0_found       <= |l0_match;
    l2_l0_slot        <= encode(l0_match);
  end

  assign l2_mac_addr = {l2_mac_tag, l2_line[10:3]};
  assign l2_l0_addr  = {l2_l0_tag, l2_line[10:3]};

  always_ff @(posedge w2_clk) begin
    w2_hit        <= |hit_a;
    w2_field      <= way_field;
    w2_found      <= |walk_match;
    w2_slot       <= encode(walk_match);
    w2_held       <= walk_join_hit;
    w2_held_field <= walk_join_field;
  end

  // ---------------------------------------------------------------------------
  // Valid and LRU bits
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || mbist_sel) begin
      valid_bits <= '0;
      lru        <= '0;
    end else begin
      if (s1_owner == OWNER_INV) begin
        valid_bits[s1_set] <= set_valid & ~hit_a;
      end
      if (ways_used == 2'b01) begin
        lru[s1_set] <= 1'b1;
      end else if (ways_used == 2'b10) begin
        lru[s1_set] <= 1'b0;
      end
      if (fill_go) begin
        valid_bits[fill_set_q] <= fill_valid_bits_q | victim;
        lru[fill_set_q]        <= victim[0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Group register
  // ---------------------------------------------------------------------------

  logic group_clk;

  assign group_load = l1_valid && l1_macro;

  always_ff @(posedge clk) begin
    if (!rst_n || block) begin
      group_valid <= 1'b0;
    end else begin
      if (fill_go && group_key[7:0] == fill_set_q) begin
        group_valid <= 1'b0;
      end
      if (inv_first && group_key[7:0] == inv_addr_q[7:0]) begin
        group_valid <= 1'b0;
      end
      // A lookup of a set being filled read it before the fill
      if (group_load) begin
        group_valid <= !(fill_go && l1_line[10:3] == fill_set_q);
      end
    end
  end


  ive_clock_gate u_cg_group (
    .clk         (clk),
    .enable      (group_load),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_key     <= l1_line[37:3];
    group_mac_hit <= |hit_a;
    group_l0_hit  <= |hit_b;
  end

  // ---------------------------------------------------------------------------
  // Retry hold
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lq_hold <= 1'b0;
    end else if (line_retry) begin
      lq_hold <= 1'b1;
    end else if (!walk_active && free_count >= 5'd2) begin
      lq_hold <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Invalidate
  // ---------------------------------------------------------------------------

  logic inv_ready_q;
  logic inv_accept;

  assign inv_ready  = inv_ready_q;
  assign inv_accept = inv_valid && inv_ready;

  // Ready flop on the port, cleared asynchronously as in ive_fwd
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inv_ready_q <= 1'b0;
    end else begin
      inv_ready_q <= !inv_accept && !inv_pending && idle_next && !block;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_pending <= 1'b0;
      inv_sent    <= 1'b0;
      inv_first   <= 1'b0;
    end else begin
      inv_first   <= inv_accept;
      if (inv_accept) begin
        inv_pending <= 1'b1;
        inv_sent    <= 1'b0;
      end else if (s1_owner == OWNER_INV) begin
        inv_pending <= 1'b0;
      end
      if (inv_go) begin
        inv_sent <= 1'b1;
      end
    end
  end

  logic inv_clk;

  ive_clock_gate u_cg_inv (
    .clk         (clk),
    .enable      (inv_accept),
    .test_enable (scan_en),
    .gated_clk   (inv_clk)
  );

  always_ff @(posedge inv_clk) begin
    inv_addr_q <= inv_addr;
  end

  assign fetch_inv_valid = inv_first;

  // ---------------------------------------------------------------------------
  // MBIST handshake
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_grant <= 1'b0;
    end else begin
      mbist_grant <= mbist_req && !l1_valid && !l2_valid && !w1_valid && !w2_valid
                     && s1_owner == OWNER_NONE;
    end
  end

endmodule
