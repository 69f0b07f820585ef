// =============================================================================
// ive_regs.sv : register port handshake and register file
// =============================================================================

module ive_regs (
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         clk,
  input  logic         rst_n,

  output logic [3:0]   cfg_levels,
  output logic [29:0]  cfg_mac_base,
  output logic [359:0] cfg_level_base,
  output logic [511:0] cfg_root,

  input  logic         ev_line,
  input  logic [6:0]   ev_faults,
  input  logic         ev_hit,
  input  logic         ev_request,
  input  logic         ev_fault_valid,
  input  logic [37:0]  ev_fault_addr,
  input  logic [9:0]   ev_fault_tag,
  input  logic         err_early_release,
  input  logic         err_stray_release,
  input  logic         err_stray_response
);

  localparam logic [11:0] VERSION       = 12'h000;
  localparam logic [11:0] CONFIG        = 12'h001;
  localparam logic [11:0] STATUS        = 12'h002;
  localparam logic [11:0] MAC_BASE      = 12'h003;
  localparam logic [11:0] LEVEL_BASE    = 12'h010;
  localparam logic [11:0] ROOT          = 12'h020;
  localparam logic [11:0] LINES         = 12'h030;
  localparam logic [11:0] FAULTS        = 12'h031;
  localparam logic [11:0] HITS          = 12'h032;
  localparam logic [11:0] MISSES        = 12'h033;
  localparam logic [11:0] FAULT_ADDR_LO = 12'h040;
  localparam logic [11:0] FAULT_ADDR_HI = 12'h041;

  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000;
  localparam int          LEVELS        = 12;
  localparam int          ROOTS         = 8;

  // ---------------------------------------------------------------------------
  // Host side (reg_clk)
  // ---------------------------------------------------------------------------

  logic        request;
  logic        acknowledge;
  logic        releasing;
  logic        complete;
  logic        complete_seen;
  logic        held_we;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic [31:0] read_data;
  logic [31:0] read_hold;

  ive_sync #(.WIDTH(1)) u_complete_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (complete),
    .q     (complete_seen)
  );

  // After the host drops its request, the port waits in release until the
  // completion is seen low, and spends one more edge in idle. A core reset can
  // cut a completion short and make the access again after its release. The
  // wait keeps the tail of such a completion from acknowledging the next
  // request, as long as clk runs more than four times as fast as reg_clk.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request     <= 1'b0;
      acknowledge <= 1'b0;
      releasing   <= 1'b0;
    end else if (releasing) begin
      releasing <= complete_seen;
    end else if (!request) begin
      request <= reg_req;
    end else if (!acknowledge) begin
      acknowledge <= complete_seen;
    end else if (!reg_req) begin
      request     <= 1'b0;
      acknowledge <= 1'b0;
      releasing   <= 1'b1;
    end
  end

  // Fields are frozen from the request until the host drops it
  always_ff @(posedge reg_clk) begin
    if (!request) begin
      held_we    <= reg_we;
      held_addr  <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // Read data, taken once with the synchronized completion
  always_ff @(posedge reg_clk) begin
    if (request && !acknowledge && complete_seen) begin
      read_hold <= read_data;
    end
  end

  assign reg_ack   = acknowledge && reg_rst_n;
  assign reg_rdata = read_hold;

  // ---------------------------------------------------------------------------
  // Access (clk)
  // ---------------------------------------------------------------------------

  logic request_seen;
  logic request_present;
  logic read_taken;
  logic access;
  logic write;
  logic read;

  ive_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // Unlike u_request_sync, this copy keeps following the request through a
  // core reset, so that it tells a request held across the reset from a new
  // one. The request stays low between two accesses for at least two reg_clk
  // edges, much longer than the two clk cycles that it takes to cross.
  ive_sync #(.WIDTH(1)) u_request_present_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_present)
  );

  // The access is made once, in the first cycle of the synchronized request.
  // A core reset clears the completion, so a request still held after the
  // release is made again on the reset register file.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete <= 1'b0;
    end else begin
      complete <= request_seen;
    end
  end

  assign access = request_seen && !complete;
  assign write  = access && held_we;
  assign read   = access && !held_we;

  // ---------------------------------------------------------------------------
  // Engine events
  // ---------------------------------------------------------------------------

  logic        line_event;
  logic [6:0]  fault_count;
  logic        hit_event;
  logic        request_event;
  logic        fault_event;
  logic [37:0] fault_event_addr;
  logic [9:0]  fault_event_tag;
  logic [2:0]  error_event;

  // Events enter flops first, so the 32-bit adds and the log capture start
  // from a register and not from the end of an engine path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_event    <= 1'b0;
      fault_count   <= 7'd0;
      hit_event     <= 1'b0;
      request_event <= 1'b0;
      fault_event   <= 1'b0;
      error_event   <= 3'd0;
    end else begin
      line_event    <= ev_line;
      fault_count   <= ev_faults;
      hit_event     <= ev_hit;
      request_event <= ev_request;
      fault_event   <= ev_fault_valid;
      error_event   <= {err_stray_response, err_stray_release, err_early_release};
    end
  end

  always_ff @(posedge clk) begin
    fault_event_addr <= ev_fault_addr;
    fault_event_tag  <= ev_fault_tag;
  end

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  logic [3:0]              levels;
  logic [3:0]              levels_effective;
  logic [29:0]             mac_base;
  logic [LEVELS-1:0][29:0] level_base;
  logic [ROOTS-1:0][63:0]  root;
  logic [31:0]             root_low;

  // LEVELS outside 1 to 12 reads back as written and acts as 12
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      levels           <= 4'd1;
      levels_effective <= 4'd1;
    end else if (write && held_addr == CONFIG) begin
      levels           <= held_wdata[3:0];
      levels_effective <= (held_wdata[3:0] == 4'd0 || held_wdata[3:0] > 4'd12) ? 4'd12 : held_wdata[3:0];
    end
  end

  // The wide registers take their reset as a load of zeros through the write
  // data, so a bit costs one mux and no reset gate.
  logic [31:0] load_data;
  logic [31:0] load_low;

  assign load_data = rst_n ? held_wdata : 32'd0;
  assign load_low  = rst_n ? root_low : 32'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || (write && held_addr == MAC_BASE)) begin
      mac_base <= load_data[29:0];
    end
  end

  for (genvar k = 0; k < LEVELS; k++) begin : g_level_base
    always_ff @(posedge clk) begin
      if (!rst_n || (write && held_addr == LEVEL_BASE + 12'(k))) begin
        level_base[k] <= load_data[29:0];
      end
    end
  end

  // The low word of a root waits in root_low, and the high word moves all
  // 64 bits at once so that a walk never sees half a root.
  always_ff @(posedge clk) begin
    if (!rst_n || (write && held_addr[11:4] == ROOT[11:4] && !held_addr[0])) begin
      root_low <= load_data;
    end
  end

  for (genvar r = 0; r < ROOTS; r++) begin : g_root
    always_ff @(posedge clk) begin
      if (!rst_n || (write && held_addr == ROOT + 12'(2 * r + 1))) begin
        root[r] <= {load_data, load_low};
      end
    end
  end

  assign cfg_levels     = levels_effective;
  assign cfg_mac_base   = mac_base;
  assign cfg_level_base = level_base;
  assign cfg_root       = root;

  // ---------------------------------------------------------------------------
  // Status and counters
  // ---------------------------------------------------------------------------

  logic [2:0]  sticky;
  logic [2:0]  sticky_clear;
  logic [31:0] lines;
  logic [31:0] faults;
  logic [31:0] hits;
  logic [31:0] misses;

  // An error in the cycle of its write-one-to-clear stays set
  assign sticky_clear = (write && held_addr == STATUS) ? held_wdata[2:0] : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky <= 3'd0;
      lines  <= 32'd0;
      faults <= 32'd0;
      hits   <= 32'd0;
      misses <= 32'd0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | error_event;
      lines  <= lines + 32'(line_event);
      faults <= faults + 32'(fault_count);
      hits   <= hits + 32'(hit_event);
      misses <= misses + 32'(request_event);
    end
  end

  // ---------------------------------------------------------------------------
  // Fault log
  // ---------------------------------------------------------------------------

  logic        log_valid;
  logic [37:0] log_addr;
  logic [9:0]  log_tag;
  logic        log_read;

  // A fault in the cycle of the clearing read is the first one after it
  assign log_read = read && held_addr == FAULT_ADDR_HI;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_valid <= 1'b0;
      log_addr  <= 38'd0;
      log_tag   <= 10'd0;
    end else if (fault_event && (!log_valid || log_read)) begin
      log_valid <= 1'b1;
      log_addr  <= fault_event_addr;
      log_tag   <= fault_event_tag;
    end else if (log_read) begin
      log_valid <= 1'b0;
      log_addr  <= 38'd0;
      log_tag   <= 10'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (held_addr)
      VERSION:       read_value = VERSION_VALUE;
      CONFIG:        read_value = {28'd0, levels};
      STATUS:        read_value = {29'd0, sticky};
      MAC_BASE:      read_value = {2'd0, mac_base};
      LINES:         read_value = lines;
      FAULTS:        read_value = faults;
      HITS:          read_value = hits;
      MISSES:        read_value = misses;
      FAULT_ADDR_LO: read_value = log_addr[31:0];
      FAULT_ADDR_HI: read_value = {log_valid, 5'd0, log_tag, 10'd0, log_addr[37:32]};
      default: begin
        for (int k = 0; k < LEVELS; k++) begin
          if (held_addr == LEVEL_BASE + 12'(k)) begin
            read_value = {2'd0, level_base[k]};
          end
        end
        for (int r = 0; r < ROOTS; r++) begin
          if (held_addr == ROOT + 12'(2 * r)) begin
            read_value = root[r][31:0];
          end
          if (held_addr == ROOT + 12'(2 * r + 1)) begin
            read_value = root[r][63:32];
          end
        end
      end
    endcase
  end

  // A core reset cuts the completion, whose tail can still reach read_hold
  // after the release, and the access is then made again. read_taken keeps
  // that second access from loading read_data. The two copies of the request
  // can differ by a cycle, so it clears only with both low.
  always_ff @(posedge clk) begin
    if (access) begin
      read_taken <= 1'b1;
    end else if (!request_present && !request_seen) begin
      read_taken <= 1'b0;
    end
  end

  // Held without reset: reg_clk samples it while the completion crosses
  always_ff @(posedge clk) begin
    if (access && !read_taken) begin
      read_data <= read_value;
    end
  end

endmodule
