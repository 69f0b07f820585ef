// =============================================================================
// ive.sv : integrity verification engine top level
// =============================================================================

module ive #(
  parameter int QUEUE_DEPTH = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         tck,
  input  logic         trst_n,

  input  logic         line_in_valid,
  output logic         line_in_ready,
  input  logic [511:0] line_in_data,
  input  logic [63:0]  line_in_mac,
  input  logic [9:0]   line_in_tag,
  input  logic [37:0]  line_in_addr,

  output logic         md_req_valid,
  output logic [3:0]   md_req_id,
  output logic [37:0]  md_req_addr,
  input  logic         md_req_credit,
  input  logic         md_rsp_valid,
  input  logic [3:0]   md_rsp_id,
  input  logic [511:0] md_rsp_data,
  input  logic [63:0]  md_rsp_mac,

  output logic         line_out_valid,
  input  logic         line_out_ready,
  output logic [511:0] line_out_data,
  output logic [9:0]   line_out_tag,
  output logic [5:0]   line_out_pid,
  output logic [63:0]  poison_clear,
  output logic [63:0]  poison_fault,
  input  logic [3:0]   commit_query_valid,
  input  logic [23:0]  commit_query_pid,
  output logic [3:0]   commit_resp_valid,
  output logic [3:0]   commit_resp_done,
  output logic [3:0]   commit_resp_fault,
  input  logic         commit_release_valid,
  input  logic [5:0]   commit_release_pid,

  input  logic         inv_valid,
  output logic         inv_ready,
  input  logic [37:0]  inv_addr,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic rst_core_n;
  logic rst_reg_n;
  logic rst_tap_n;

  logic rst_core_sync_n;

  ive_reset_sync u_rst_sync_core (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (rst_core_n),
    .rst_sync_n (rst_core_sync_n)
  );

  ive_reset_sync u_rst_sync_reg (
    .clk        (reg_clk),
    .rst_in_n   (reg_rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (rst_reg_n),
    .rst_sync_n ()
  );

  // trst_n asserts with tck stopped, through the synchronizer's asynchronous
  // clear, and is released on tck like the other resets
  ive_reset_sync u_rst_sync_tap (
    .clk        (tck),
    .rst_in_n   (trst_n),
    .test_mode  (test_mode),
    .rst_out_n  (rst_tap_n),
    .rst_sync_n ()
  );

  // Core reset of each unit. In func the units take the synchronizer output
  // itself, and in scan test a register stage beside each unit's flops.
  localparam int UNIT_FWD    = 0;
  localparam int UNIT_VQ     = 1;
  localparam int UNIT_PTRACK = 2;
  localparam int UNIT_FETCH  = 3;
  localparam int UNIT_RSP    = 4;
  localparam int UNIT_MDC    = 5;
  localparam int UNIT_REGS   = 6;
  localparam int UNIT_MBIST  = 7;
  localparam int UNITS       = 8;

  logic [UNITS-1:0] rst_unit_n;

  for (genvar u = 0; u < UNITS; u++) begin : g_rst_stage
    ive_reset_stage u_rst_stage (
      .clk        (clk),
      .rst_sync_n (rst_core_sync_n),
      .rst_test_n (rst_core_n),
      .test_mode  (test_mode),
      .rst_out_n  (rst_unit_n[u])
    );
  end

  // Chains are stitched after placement
  assign scan_out = 16'd0;

  // ---------------------------------------------------------------------------
  // Internal nets
  // ---------------------------------------------------------------------------

  logic [3:0]        cfg_levels;
  logic [29:0]       cfg_mac_base;
  logic [359:0]      cfg_level_base;
  logic [511:0]      cfg_root;

  logic              accept;
  logic              allow_next;
  logic [5:0]        entry_pick;
  logic              entry_free_next;
  logic              lookup_room_next;
  logic              idle_next;
  logic              pid_free_next;
  logic [5:0]        pid_pick;

  logic              west_valid;
  logic [5:0]        west_pid;
  logic [9:0]        west_tag;
  logic [63:0]       west_mac;
  logic              leave_valid;
  logic [5:0]        leave_entry;

  logic              lq_valid;
  logic [5:0]        lq_entry;
  logic [37:0]       lq_addr;
  logic              lq_issue;
  logic              lq_commit;
  logic              lq_rewind;

  logic              done_valid;
  logic [5:0]        done_entry;
  logic [37:0]       done_line;
  logic              done_stored_valid;
  logic [63:0]       done_stored;
  logic [3:0]        done_slot;
  logic              done_fail;

  logic              row_set_valid;
  logic [5:0]        row_set_entry;
  logic [3:0]        row_set_slot;

  logic [QUEUE_DEPTH-1:0]       entry_ready;
  logic [QUEUE_DEPTH-1:0]       entry_fail;
  logic [QUEUE_DEPTH-1:0][5:0]  entry_pid;
  logic [QUEUE_DEPTH-1:0][37:0] entry_addr;
  logic [QUEUE_DEPTH-1:0][9:0]  entry_tag;
  logic [QUEUE_DEPTH-1:0]       entry_resolve;

  logic [15:0][37:0] slot_addr;
  logic [15:0]       slot_matchable;
  logic [15:0]       slot_resolved;
  logic [15:0]       slot_fail;
  logic [15:0]       slot_resolve_now;
  logic [15:0]       slot_fail_now;
  logic [15:0]       slot_waiting;
  logic [15:0]       slot_fill_ready;
  logic [15:0]       slot_keep_line;
  logic [15:0]       slot_fill_due;
  logic              lines_full;
  logic [15:0]       resolve_pulse;
  logic [15:0]       resolve_fail;
  logic [4:0]        free_count;
  logic [3:0]        free_first;
  logic [3:0]        free_second;

  logic              alloc_mac_valid;
  logic [3:0]        alloc_mac_slot;
  logic [37:0]       alloc_mac_addr;
  logic              alloc_ctr_valid;
  logic [3:0]        alloc_ctr_slot;
  logic [37:0]       alloc_ctr_addr;
  logic [2:0]        alloc_ctr_index;
  logic              alloc_ctr_root;
  logic [63:0]       alloc_ctr_expected;
  logic              child_valid;
  logic [3:0]        child_slot;
  logic              child_link;
  logic [3:0]        child_parent;
  logic              child_expected_valid;
  logic [63:0]       child_expected;
  logic              child_parent_fail;
  logic              fill_issue;
  logic [3:0]        fill_slot;
  logic [3:0]        fill_slot_next;
  logic              fill_hold;
  logic              fetch_inv_valid;
  logic [15:0]       fetch_inv_match;

  logic              fresh_next;
  logic              fresh_valid;
  logic [63:0]       fresh_mac;
  logic [511:0]      fresh_data;
  logic [15:0]       held;
  logic              line0_valid;
  logic [3:0]        line0_id;
  logic              line1_valid;
  logic [3:0]        line1_id;
  logic [3:0]        line_join_slot;
  logic [2:0]        line_join_index;
  logic              line_join_hit;
  logic [63:0]       line_join_field;
  logic [3:0]        walk_join_slot;
  logic [2:0]        walk_join_index;
  logic              walk_join_hit;
  logic [63:0]       walk_join_field;
  logic [511:0]      fill_data;

  logic [1:0]        tag_ce;
  logic [1:0]        tag_we;
  logic [7:0]        tag_addr;
  logic [33:0]       tag_wdata;
  logic [1:0][33:0]  tag_rdata;
  logic [1:0]        data_ce;
  logic [1:0]        data_we;
  logic [7:0]        data_addr;
  logic [511:0]      data_wdata;
  logic [1:0][511:0] data_rdata;
  logic              read_way;
  logic [2:0]        read_index;
  logic              group_load;
  logic [2:0]        group_index;
  logic [3:0][63:0]  slice_read_field;
  logic [3:0][63:0]  slice_group_field;

  logic              mbist_start;
  logic [1:0]        mbist_groups;
  logic              mbist_req;
  logic              mbist_grant;
  logic              mbist_sel;
  logic              mbist_done;
  logic              mbist_done_seen;
  logic [90:0]       mbist_status;
  logic              mbist_data_ce;
  logic              mbist_data_we;
  logic [7:0]        mbist_data_addr;
  logic [127:0]      mbist_data_wdata;
  logic              mbist_tag_ce;
  logic              mbist_tag_we;
  logic [7:0]        mbist_tag_addr;
  logic [33:0]       mbist_tag_wdata;

  logic              ev_hit;
  logic [6:0]        ev_faults;
  logic              ev_fault_valid;
  logic [37:0]       ev_fault_addr;
  logic [9:0]        ev_fault_tag;
  logic              err_early_release;
  logic              err_stray_release;
  logic              err_stray_response;

  // Acceptance next cycle. An invalidate that is still waiting at the end of
  // this cycle closes the input from the next one.
  assign allow_next = entry_free_next && pid_free_next && lookup_room_next
                      && !mbist_req && !mbist_sel && !(inv_valid && !inv_ready);

  // ---------------------------------------------------------------------------
  // Forward path
  // ---------------------------------------------------------------------------

  ive_fwd u_fwd (
    .clk            (clk),
    .rst_n          (rst_unit_n[UNIT_FWD]),
    .scan_en        (scan_en),
    .line_in_valid  (line_in_valid),
    .line_in_ready  (line_in_ready),
    .line_in_data   (line_in_data),
    .line_in_mac    (line_in_mac),
    .line_in_tag    (line_in_tag),
    .allow_next     (allow_next),
    .accept_entry   (entry_pick),
    .accept_pid     (pid_pick),
    .accept         (accept),
    .west_valid     (west_valid),
    .west_entry     (),
    .west_pid       (west_pid),
    .west_tag       (west_tag),
    .west_mac       (west_mac),
    .line_out_valid (line_out_valid),
    .line_out_ready (line_out_ready),
    .line_out_data  (line_out_data),
    .line_out_tag   (line_out_tag),
    .line_out_pid   (line_out_pid),
    .leave_valid    (leave_valid),
    .leave_entry    (leave_entry)
  );

  // ---------------------------------------------------------------------------
  // Verification queue
  // ---------------------------------------------------------------------------

  ive_vq #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_vq (
    .clk               (clk),
    .rst_n             (rst_unit_n[UNIT_VQ]),
    .scan_en           (scan_en),
    .accept            (accept),
    .accept_addr       (line_in_addr),
    .entry_pick        (entry_pick),
    .entry_free_next   (entry_free_next),
    .lookup_room_next  (lookup_room_next),
    .idle_next         (idle_next),
    .write_pid         (west_pid),
    .write_tag         (west_tag),
    .write_mac         (west_mac),
    .lq_valid          (lq_valid),
    .lq_entry          (lq_entry),
    .lq_addr           (lq_addr),
    .lq_issue          (lq_issue),
    .lq_commit         (lq_commit),
    .lq_rewind         (lq_rewind),
    .done_valid        (done_valid),
    .done_entry        (done_entry),
    .done_line         (done_line),
    .done_stored_valid (done_stored_valid),
    .done_stored       (done_stored),
    .done_slot         (done_slot),
    .done_fail         (done_fail),
    .fresh_valid       (fresh_valid),
    .fresh_data        (fresh_data),
    .md_rsp_id         (md_rsp_id),
    .leave_valid       (leave_valid),
    .leave_entry       (leave_entry),
    .entry_ready       (entry_ready),
    .entry_fail        (entry_fail),
    .entry_pid         (entry_pid),
    .entry_addr        (entry_addr),
    .entry_tag         (entry_tag),
    .entry_resolve     (entry_resolve)
  );

  // ---------------------------------------------------------------------------
  // Poison tracker
  // ---------------------------------------------------------------------------

  ive_ptrack #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_ptrack (
    .clk                  (clk),
    .rst_n                (rst_unit_n[UNIT_PTRACK]),
    .scan_en              (scan_en),
    .line_in_valid        (line_in_valid),
    .line_in_ready        (line_in_ready),
    .pid_free_next        (pid_free_next),
    .pid_pick             (pid_pick),
    .row_set_valid        (row_set_valid),
    .row_set_entry        (row_set_entry),
    .row_set_slot         (row_set_slot),
    .resolve_pulse        (resolve_pulse),
    .resolve_fail         (resolve_fail),
    .entry_ready          (entry_ready),
    .entry_fail           (entry_fail),
    .entry_pid            (entry_pid),
    .entry_addr           (entry_addr),
    .entry_tag            (entry_tag),
    .entry_resolve        (entry_resolve),
    .poison_clear         (poison_clear),
    .poison_fault         (poison_fault),
    .commit_query_valid   (commit_query_valid),
    .commit_query_pid     (commit_query_pid),
    .commit_resp_valid    (commit_resp_valid),
    .commit_resp_done     (commit_resp_done),
    .commit_resp_fault    (commit_resp_fault),
    .commit_release_valid (commit_release_valid),
    .commit_release_pid   (commit_release_pid),
    .ev_faults            (ev_faults),
    .ev_fault_valid       (ev_fault_valid),
    .ev_fault_addr        (ev_fault_addr),
    .ev_fault_tag         (ev_fault_tag),
    .err_early_release    (err_early_release),
    .err_stray_release    (err_stray_release)
  );

  // ---------------------------------------------------------------------------
  // Fetch table and response stage
  // ---------------------------------------------------------------------------

  ive_fetch u_fetch (
    .clk                  (clk),
    .rst_n                (rst_unit_n[UNIT_FETCH]),
    .scan_en              (scan_en),
    .alloc_mac_valid      (alloc_mac_valid),
    .alloc_mac_slot       (alloc_mac_slot),
    .alloc_mac_addr       (alloc_mac_addr),
    .alloc_ctr_valid      (alloc_ctr_valid),
    .alloc_ctr_slot       (alloc_ctr_slot),
    .alloc_ctr_addr       (alloc_ctr_addr),
    .alloc_ctr_index      (alloc_ctr_index),
    .alloc_ctr_root       (alloc_ctr_root),
    .alloc_ctr_expected   (alloc_ctr_expected),
    .child_valid          (child_valid),
    .child_slot           (child_slot),
    .child_link           (child_link),
    .child_parent         (child_parent),
    .child_expected_valid (child_expected_valid),
    .child_expected       (child_expected),
    .child_parent_fail    (child_parent_fail),
    .inv_valid            (fetch_inv_valid),
    .inv_match            (fetch_inv_match),
    .fresh_next           (fresh_next),
    .fresh_valid          (fresh_valid),
    .fresh_mac            (fresh_mac),
    .fresh_data           (fresh_data),
    .held                 (held),
    .md_rsp_id            (md_rsp_id),
    .fill_issue           (fill_issue),
    .fill_slot            (fill_slot),
    .fill_hold            (fill_hold),
    .md_req_valid         (md_req_valid),
    .md_req_id            (md_req_id),
    .md_req_addr          (md_req_addr),
    .md_req_credit        (md_req_credit),
    .slot_addr            (slot_addr),
    .slot_matchable       (slot_matchable),
    .slot_resolved        (slot_resolved),
    .slot_fail            (slot_fail),
    .slot_resolve_now     (slot_resolve_now),
    .slot_fail_now        (slot_fail_now),
    .slot_waiting         (slot_waiting),
    .slot_fill_ready      (slot_fill_ready),
    .slot_keep_line       (slot_keep_line),
    .slot_fill_due        (slot_fill_due),
    .resolve_pulse        (resolve_pulse),
    .resolve_fail         (resolve_fail),
    .free_count           (free_count),
    .free_first           (free_first),
    .free_second          (free_second)
  );

  ive_rsp u_rsp (
    .clk                (clk),
    .rst_n              (rst_unit_n[UNIT_RSP]),
    .scan_en            (scan_en),
    .md_rsp_valid       (md_rsp_valid),
    .md_rsp_id          (md_rsp_id),
    .md_rsp_data        (md_rsp_data),
    .md_rsp_mac         (md_rsp_mac),
    .slot_waiting       (slot_waiting),
    .slot_keep_line     (slot_keep_line),
    .slot_fill_due      (slot_fill_due),
    .fresh_next         (fresh_next),
    .fresh_valid        (fresh_valid),
    .fresh_mac          (fresh_mac),
    .fresh_data         (fresh_data),
    .err_stray_response (err_stray_response),
    .held               (held),
    .line0_valid        (line0_valid),
    .line0_id           (line0_id),
    .line1_valid        (line1_valid),
    .line1_id           (line1_id),
    .lines_full         (lines_full),
    .line_join_slot     (line_join_slot),
    .line_join_index    (line_join_index),
    .line_join_hit      (line_join_hit),
    .line_join_field    (line_join_field),
    .walk_join_slot     (walk_join_slot),
    .walk_join_index    (walk_join_index),
    .walk_join_hit      (walk_join_hit),
    .walk_join_field    (walk_join_field),
    .fill_slot_next     (fill_slot_next),
    .fill_data          (fill_data)
  );

  // ---------------------------------------------------------------------------
  // Metadata cache lookup pipeline
  // ---------------------------------------------------------------------------

  ive_mdc u_mdc (
    .clk                  (clk),
    .rst_n                (rst_unit_n[UNIT_MDC]),
    .scan_en              (scan_en),
    .cfg_levels           (cfg_levels),
    .cfg_mac_base         (cfg_mac_base),
    .cfg_level_base       (cfg_level_base),
    .cfg_root             (cfg_root),
    .lq_valid             (lq_valid),
    .lq_entry             (lq_entry),
    .lq_addr              (lq_addr),
    .lq_issue             (lq_issue),
    .lq_commit            (lq_commit),
    .lq_rewind            (lq_rewind),
    .inv_valid            (inv_valid),
    .inv_ready            (inv_ready),
    .inv_addr             (inv_addr),
    .idle_next            (idle_next),
    .fetch_inv_valid      (fetch_inv_valid),
    .fetch_inv_match      (fetch_inv_match),
    .mbist_req            (mbist_req),
    .mbist_sel            (mbist_sel),
    .mbist_grant          (mbist_grant),
    .tag_ce               (tag_ce),
    .tag_we               (tag_we),
    .tag_addr             (tag_addr),
    .tag_wdata            (tag_wdata),
    .tag_rdata            (tag_rdata),
    .data_ce              (data_ce),
    .data_we              (data_we),
    .data_addr            (data_addr),
    .data_wdata           (data_wdata),
    .read_way             (read_way),
    .read_index           (read_index),
    .group_load           (group_load),
    .group_index          (group_index),
    .slice_read_field     (slice_read_field),
    .slice_group_field    (slice_group_field),
    .slot_addr            (slot_addr),
    .slot_matchable       (slot_matchable),
    .slot_resolved        (slot_resolved),
    .slot_fail            (slot_fail),
    .slot_resolve_now     (slot_resolve_now),
    .slot_fail_now        (slot_fail_now),
    .slot_fill_ready      (slot_fill_ready),
    .lines_full           (lines_full),
    .rsp_pending          (|slot_waiting),
    .free_count           (free_count),
    .free_first           (free_first),
    .free_second          (free_second),
    .alloc_mac_valid      (alloc_mac_valid),
    .alloc_mac_slot       (alloc_mac_slot),
    .alloc_mac_addr       (alloc_mac_addr),
    .alloc_ctr_valid      (alloc_ctr_valid),
    .alloc_ctr_slot       (alloc_ctr_slot),
    .alloc_ctr_addr       (alloc_ctr_addr),
    .alloc_ctr_index      (alloc_ctr_index),
    .alloc_ctr_root       (alloc_ctr_root),
    .alloc_ctr_expected   (alloc_ctr_expected),
    .child_valid          (child_valid),
    .child_slot           (child_slot),
    .child_link           (child_link),
    .child_parent         (child_parent),
    .child_expected_valid (child_expected_valid),
    .child_expected       (child_expected),
    .child_parent_fail    (child_parent_fail),
    .fill_issue           (fill_issue),
    .fill_slot            (fill_slot),
    .fill_slot_next       (fill_slot_next),
    .fill_hold            (fill_hold),
    .fresh_valid          (fresh_valid),
    .md_rsp_id            (md_rsp_id),
    .fresh_data           (fresh_data),
    .line0_valid          (line0_valid),
    .line0_id             (line0_id),
    .line1_valid          (line1_valid),
    .line1_id             (line1_id),
    .line_join_slot       (line_join_slot),
    .line_join_index      (line_join_index),
    .line_join_hit        (line_join_hit),
    .line_join_field      (line_join_field),
    .walk_join_slot       (walk_join_slot),
    .walk_join_index      (walk_join_index),
    .walk_join_hit        (walk_join_hit),
    .walk_join_field      (walk_join_field),
    .fill_data            (fill_data),
    .done_valid           (done_valid),
    .done_entry           (done_entry),
    .done_line            (done_line),
    .done_stored_valid    (done_stored_valid),
    .done_stored          (done_stored),
    .done_slot            (done_slot),
    .done_fail            (done_fail),
    .row_set_valid        (row_set_valid),
    .row_set_entry        (row_set_entry),
    .row_set_slot         (row_set_slot),
    .ev_hit               (ev_hit)
  );

  // ---------------------------------------------------------------------------
  // Metadata cache macros
  // ---------------------------------------------------------------------------

  for (genvar j = 0; j < 4; j++) begin : g_slice
    ive_mdc_slice #(
      .SLICE (j)
    ) u_slice (
      .clk         (clk),
      .scan_en     (scan_en),
      .way0_rdata  (data_rdata[0][128*j +: 128]),
      .way1_rdata  (data_rdata[1][128*j +: 128]),
      .read_way    (read_way),
      .read_index  (read_index),
      .group_load  (group_load),
      .group_index (group_index),
      .read_field  (slice_read_field[j]),
      .group_field (slice_group_field[j])
    );
  end

  ive_sram_data u_data_w0_0 (
    .clk         (clk),
    .ce          (data_ce[0]),
    .we          (data_we[0]),
    .addr        (data_addr),
    .wdata       (data_wdata[127:0]),
    .rdata       (data_rdata[0][127:0]),
    .mbist_sel   (mbist_sel),
    .mbist_ce    (mbist_data_ce),
    .mbist_we    (mbist_data_we),
    .mbist_addr  (mbist_data_addr),
    .mbist_wdata (mbist_data_wdata)
  );

  ive_sram_data u_data_w0_1 (
    .clk         (clk),
    .ce          (data_ce[0]),
    .we          (data_we[0]),
    .addr        (data_addr),
    .wdata       (data_wdata[255:128]),
    .rdata       (data_rdata[0][255:128]),
    .mbist_sel   (mbist_sel),
    .mbist_ce    (mbist_data_ce),
    .mbist_we    (mbist_data_we),
    .mbist_addr  (mbist_data_addr),
    .mbist_wdata (mbist_data_wdata)
  );

  ive_sram_data u_data_w0_2 (
    .clk         (clk),
    .ce          (data_ce[0]),
    .we          (data_we[0]),
    .addr        (data_addr),
    .wdata       (data_wdata[383:256]),
    .rdata       (data_rdata[0][383:256]),
    .mbist_sel   (mbist_sel),
    .mbist_ce    (mbist_data_ce),
    .mbist_we    (mbist_data_we),
    .mbist_addr  (mbist_data_addr),
    .mbist_wdata (mbist_data_wdata)
  );

  ive_sram_data u_data_w0_3 (
    .clk         (clk),
    .ce          (data_ce[0]),
    .we          (data_we[0]),
    .addr        (data_addr),
    .wdata       (data_wdata[511:384]),
    .rdata       (data_rdata[0][511:384]),
    .mbist_sel   (mbist_sel),
    .mbist_ce    (mbist_data_ce),
    .mbist_we    (mbist_data_we),
    .mbist_addr  (mbist_data_addr),
    .mbist_wdata (mbist_data_wdata)
  );

  ive_sram_data u_data_w1_0 (
    .clk         (clk),
    .ce          (data_ce[1]),
    .we          (data_we[1]),
    .addr        (data_addr),
    .wdata       (data_wdata[127:0]),
    .rdata       (data_rdata[1][127:0]),
    .mbist_sel   (mbist_sel),
    .mbist_ce    (mbist_data_ce),
    .mbist_we    (mbist_data_we),
    .mbist_addr  (mbist_data_addr),
    .mbist_wdata (mbist_data_wdata)
  );

  ive_sram_data u_data_w1_1 (
    .clk         (clk),
    .ce          (data_ce[1]),
    .we          (data_we[1]),
    .addr        (data_addr),
    .wdata       (data_wdata[255:128]),
    .rdata       (data_rdata[1][255:128]),
    .mbist_sel   (mbist_sel),
    .mbist_ce    (mbist_data_ce),
    .mbist_we    (mbist_data_we),
    .mbist_addr  (mbist_data_addr),
    .mbist_wdata (mbist_data_wdata)
  );

  ive_sram_data u_data_w1_2 (
    .clk         (clk),
    .ce          (data_ce[1]),
    .we          (data_we[1]),
    .addr        (data_addr),
    .wdata       (data_wdata[383:256]),
    .rdata       (data_rdata[1][383:256]),
    .mbist_sel   (mbist_sel),
    .mbist_ce    (mbist_data_ce),
    .mbist_we    (mbist_data_we),
    .mbist_addr  (mbist_data_addr),
    .mbist_wdata (mbist_data_wdata)
  );

  ive_sram_data u_data_w1_3 (
    .clk         (clk),
    .ce          (data_ce[1]),
    .we          (data_we[1]),
    .addr        (data_addr),
    .wdata       (data_wdata[511:384]),
    .rdata       (data_rdata[1][511:384]),
    .mbist_sel   (mbist_sel),
    .mbist_ce    (mbist_data_ce),
    .mbist_we    (mbist_data_we),
    .mbist_addr  (mbist_data_addr),
    .mbist_wdata (mbist_data_wdata)
  );

  ive_sram_tag u_tag_w0 (
    .clk         (clk),
    .ce          (tag_ce[0]),
    .we          (tag_we[0]),
    .addr        (tag_addr),
    .wdata       (tag_wdata),
    .rdata       (tag_rdata[0]),
    .mbist_sel   (mbist_sel),
    .mbist_ce    (mbist_tag_ce),
    .mbist_we    (mbist_tag_we),
    .mbist_addr  (mbist_tag_addr),
    .mbist_wdata (mbist_tag_wdata)
  );

  ive_sram_tag u_tag_w1 (
    .clk         (clk),
    .ce          (tag_ce[1]),
    .we          (tag_we[1]),
    .addr        (tag_addr),
    .wdata       (tag_wdata),
    .rdata       (tag_rdata[1]),
    .mbist_sel   (mbist_sel),
    .mbist_ce    (mbist_tag_ce),
    .mbist_we    (mbist_tag_we),
    .mbist_addr  (mbist_tag_addr),
    .mbist_wdata (mbist_tag_wdata)
  );
  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  ive_regs u_regs (
    .reg_clk            (reg_clk),
    .reg_rst_n          (rst_reg_n),
    .reg_req            (reg_req),
    .reg_we             (reg_we),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .clk                (clk),
    .rst_n              (rst_unit_n[UNIT_REGS]),
    .cfg_levels         (cfg_levels),
    .cfg_mac_base       (cfg_mac_base),
    .cfg_level_base     (cfg_level_base),
    .cfg_root           (cfg_root),
    .ev_line            (west_valid),
    .ev_faults          (ev_faults),
    .ev_hit             (ev_hit),
    .ev_request         (md_req_valid),
    .ev_fault_valid     (ev_fault_valid),
    .ev_fault_addr      (ev_fault_addr),
    .ev_fault_tag       (ev_fault_tag),
    .err_early_release  (err_early_release),
    .err_stray_release  (err_stray_release),
    .err_stray_response (err_stray_response)
  );

  // ---------------------------------------------------------------------------
  // Memory BIST and TAP
  // ---------------------------------------------------------------------------

  ive_mbist u_mbist (
    .clk             (clk),
    .rst_n           (rst_unit_n[UNIT_MBIST]),
    .start_async     (mbist_start),
    .groups_async    (mbist_groups),
    .done_seen_async (mbist_done_seen),
    .mbist_req       (mbist_req),
    .mbist_grant     (mbist_grant),
    .mbist_sel       (mbist_sel),
    .data_ce         (mbist_data_ce),
    .data_we         (mbist_data_we),
    .data_addr       (mbist_data_addr),
    .data_wdata      (mbist_data_wdata),
    .data_rdata      (data_rdata),
    .tag_ce          (mbist_tag_ce),
    .tag_we          (mbist_tag_we),
    .tag_addr        (mbist_tag_addr),
    .tag_wdata       (mbist_tag_wdata),
    .tag_rdata       (tag_rdata),
    .done            (mbist_done),
    .status          (mbist_status)
  );

  ive_tap u_tap (
    .tck             (tck),
    .rst_n           (rst_tap_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .mbist_start     (mbist_start),
    .mbist_groups    (mbist_groups),
    .mbist_done      (mbist_done),
    .mbist_done_seen (mbist_done_seen),
    .mbist_status    (mbist_status)
  );

endmodule
