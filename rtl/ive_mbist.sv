// =============================================================================
// ive_mbist.sv : March C- memory BIST controller
// =============================================================================

module ive_mbist (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          start_async,
  input  logic [1:0]    groups_async,
  input  logic          done_seen_async,

  output logic          mbist_req,
  input  logic          mbist_grant,
  output logic          mbist_sel,

  output logic          data_ce,
  output logic          data_we,
  output logic [7:0]    data_addr,
  output logic [127:0]  data_wdata,
  input  logic [1023:0] data_rdata,

  output logic          tag_ce,
  output logic          tag_we,
  output logic [7:0]    tag_addr,
  output logic [33:0]   tag_wdata,
  input  logic [67:0]   tag_rdata,

  output logic          done,
  output logic [90:0]   status
);

  localparam int MACROS = 10;

  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    REQUEST = 3'd1,
    RUN     = 3'd2,
    DRAIN   = 3'd3,
    FINISH  = 3'd4
  } state_t;

  // ---------------------------------------------------------------------------
  // Start and group select
  // ---------------------------------------------------------------------------

  logic       start;
  logic       done_seen;
  state_t     state;
  logic       begin_test;
  logic       test_data;
  logic       test_tag;

  // Neither synchronizer has a reset, so that a core reset cannot make START
  // or the TAP's DONE look low for a few cycles.
  ive_sync #(.WIDTH(1)) u_start_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (start_async),
    .q     (start)
  );

  ive_sync #(.WIDTH(1)) u_done_seen_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (done_seen_async),
    .q     (done_seen)
  );

  // GROUPS = 00 selects both groups
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_data <= 1'b0;
      test_tag  <= 1'b0;
    end else if (state == IDLE && start) begin
      test_data <= groups_async != 2'b10;
      test_tag  <= groups_async != 2'b01;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  // Elements 0 to 5: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, down r0
  logic [2:0] element;
  logic [7:0] address;
  logic       write;
  logic       access;
  logic       descending;
  logic       last_op;
  logic       last_address;
  logic       last_element;
  logic [2:0] next_element;
  logic       check;

  assign descending   = element >= 3'd3;
  assign last_op      = write || element == 3'd5;
  assign last_address = address == (descending ? 8'd0 : 8'd255);
  assign last_element = element == 3'd5;
  assign next_element = element + 3'd1;
  assign begin_test   = start && state == REQUEST && mbist_grant && !done && !done_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      mbist_req <= 1'b0;
      mbist_sel <= 1'b0;
      access    <= 1'b0;
      write     <= 1'b0;
      element   <= 3'd0;
      address   <= 8'd0;
    end else if (!start) begin
      state     <= IDLE;
      mbist_req <= 1'b0;
      mbist_sel <= 1'b0;
      access    <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          state     <= REQUEST;
          mbist_req <= 1'b1;
        end

        REQUEST: begin
          if (begin_test) begin
            state     <= RUN;
            mbist_sel <= 1'b1;
            access    <= 1'b1;
            write     <= 1'b1;
            element   <= 3'd0;
            address   <= 8'd0;
          end
        end

        RUN: begin
          if (!last_op) begin
            write <= 1'b1;
          end else if (!last_address) begin
            write   <= element == 3'd0;
            address <= descending ? address - 8'd1 : address + 8'd1;
          end else if (!last_element) begin
            write   <= 1'b0;
            element <= next_element;
            address <= next_element >= 3'd3 ? 8'd255 : 8'd0;
          end else begin
            state  <= DRAIN;
            access <= 1'b0;
          end
        end

        DRAIN: begin
          if (!check) begin
            state <= FINISH;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // Reads expect ~element[0] and writes store element[0], on every bit
  assign data_ce    = access && test_data;
  assign data_we    = write;
  assign data_addr  = address;
  assign data_wdata = {128{element[0]}};
  assign tag_ce     = access && test_tag;
  assign tag_we     = write;
  assign tag_addr   = address;
  assign tag_wdata  = {34{element[0]}};

  // ---------------------------------------------------------------------------
  // Compare pipeline
  // ---------------------------------------------------------------------------

  // A read issued in cycle t returns in t+1, is compared and registered there,
  // and updates the fail log in t+2.
  logic              expect_ones;
  logic [7:0]        check_address;
  logic [MACROS-1:0] mismatch;
  logic [7:0]        mismatch_address;
  logic [MACROS-1:0] differs;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
    end else begin
      check <= access && !write;
    end
  end

  always_ff @(posedge clk) begin
    expect_ones      <= !element[0];
    check_address    <= address;
    mismatch_address <= check_address;
  end

  // Backgrounds are solid, so each compare is an AND or an OR of the word
  for (genvar m = 0; m < 8; m++) begin : g_data_compare
    assign differs[m] = expect_ones ? !(&data_rdata[128*m +: 128]) : |data_rdata[128*m +: 128];
  end

  for (genvar m = 0; m < 2; m++) begin : g_tag_compare
    assign differs[8+m] = expect_ones ? !(&tag_rdata[34*m +: 34]) : |tag_rdata[34*m +: 34];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch <= '0;
    end else begin
      mismatch <= {MACROS{check}} & {{2{test_tag}}, {8{test_data}}} & differs;
    end
  end

  // ---------------------------------------------------------------------------
  // Done
  // ---------------------------------------------------------------------------

  // DONE is the qualifier of the status into tck, so it completes a
  // four-phase handshake with the TAP's DONE, also across a core reset, which
  // does not clear it. A test that the reset restarts first waits in REQUEST
  // until the TAP has seen DONE high, drops it, and takes the macros once the
  // TAP reads it low. START at 0 clears it at once, because the TAP needs
  // more tck cycles to load MBIST_STATUS than DONE needs to cross.
  always_ff @(posedge clk) begin
    if (!start) begin
      done <= 1'b0;
    end else if (rst_n && state == DRAIN && !check) begin
      done <= 1'b1;
    end else if (rst_n && state == REQUEST && done_seen) begin
      done <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Fail log and status
  // ---------------------------------------------------------------------------

  // The log is the status holding register. It has no reset, is cleared when
  // a test takes the macros and changes only while DONE is low on both sides.
  logic [MACROS-1:0] fail;
  logic [7:0]        first_address [MACROS];

  for (genvar m = 0; m < MACROS; m++) begin : g_log
    always_ff @(posedge clk) begin
      if (begin_test) begin
        fail[m]          <= 1'b0;
        first_address[m] <= 8'd0;
      end else if (mismatch[m] && !fail[m]) begin
        fail[m]          <= 1'b1;
        first_address[m] <= mismatch_address;
      end
    end

    assign status[8*m+18 : 8*m+11] = first_address[m];
  end

  assign status[10:1] = fail;
  assign status[0]    = !(|fail);

endmodule
