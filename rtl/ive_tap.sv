// =============================================================================
// ive_tap.sv : IEEE 1149.1 TAP with MBIST registers
// =============================================================================

module ive_tap (
  input  logic        tck,
  input  logic        rst_n,       // trst_n through its release synchronizer
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic        mbist_start,
  output logic [1:0]  mbist_groups,
  input  logic        mbist_done,
  output logic        mbist_done_seen,
  input  logic [90:0] mbist_status
);

  typedef enum logic [3:0] {
    EXIT2_DR         = 4'h0,
    EXIT1_DR         = 4'h1,
    SHIFT_DR         = 4'h2,
    PAUSE_DR         = 4'h3,
    SELECT_IR_SCAN   = 4'h4,
    UPDATE_DR        = 4'h5,
    CAPTURE_DR       = 4'h6,
    SELECT_DR_SCAN   = 4'h7,
    EXIT2_IR         = 4'h8,
    EXIT1_IR         = 4'h9,
    SHIFT_IR         = 4'hA,
    PAUSE_IR         = 4'hB,
    RUN_TEST_IDLE    = 4'hC,
    UPDATE_IR        = 4'hD,
    CAPTURE_IR       = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } tap_state_t;

  localparam logic [3:0]  IDCODE       = 4'b0001;
  localparam logic [3:0]  MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1020_1001;

  // ---------------------------------------------------------------------------
  // Controller
  // ---------------------------------------------------------------------------

  // The state keeps its 4-bit code. Recoded one-hot, the all-zero code
  // has no way out under TMS, so five TMS-high clocks would not reach
  // Test-Logic-Reset from power-up.
  (* fsm_encoding = "none" *) tap_state_t state;
  tap_state_t next_state;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR        : SHIFT_IR;
      default:          next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
    endcase
  end

  // trst_n must act with tck stopped, so these flops reset asynchronously
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // ---------------------------------------------------------------------------
  // Instruction register
  // ---------------------------------------------------------------------------

  logic [3:0] instruction_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  // The instruction and MBIST_CTRL update on the falling edge of tck, in
  // Update-IR and Update-DR, so that tck can stop low right after it. The kit
  // has no falling-edge flop with an asynchronous reset, so these are
  // DFFASRHQNx1 clocked through an inverter.
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // ---------------------------------------------------------------------------
  // Data registers
  // ---------------------------------------------------------------------------

  // One 92-bit shift register serves every data register. tdi enters at the
  // top bit of the selected register, and tdo leaves from bit 0.
  logic        done;
  logic [91:0] data_shift;
  logic [91:0] data_shifted;

  // No reset: DONE follows mbist_done two tck cycles later whatever the TAP
  // state. MBIST waits for it to read low before it starts a test.
  ive_sync #(.WIDTH(1)) u_done_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (mbist_done),
    .q     (done)
  );

  assign mbist_done_seen = done;

  always_comb begin
    data_shifted = {1'b0, data_shift[91:1]};
    case (instruction)
      IDCODE:       data_shifted[31] = tdi;
      MBIST_CTRL:   data_shifted[2]  = tdi;
      MBIST_STATUS: data_shifted[91] = tdi;
      default:      data_shifted[0]  = tdi;
    endcase
  end

  // Status is taken only with the synchronized DONE high
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE:       data_shift[31:0] <= IDCODE_VALUE;
        MBIST_CTRL:   data_shift[2:0]  <= {mbist_groups, mbist_start};
        MBIST_STATUS: data_shift       <= {done ? mbist_status : 91'd0, done};
        default:      data_shift[0]    <= 1'b0;
      endcase
    end else if (state == SHIFT_DR) begin
      data_shift <= data_shifted;
    end
  end

  // Only trst_n clears START, so passing through Test-Logic-Reset with tms
  // does not abort a running test.
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      mbist_start  <= 1'b0;
      mbist_groups <= 2'b11;
    end else if (state == UPDATE_DR && instruction == MBIST_CTRL) begin
      mbist_start  <= data_shift[0];
      mbist_groups <= data_shift[2:1];
    end
  end

  // ---------------------------------------------------------------------------
  // Test data out
  // ---------------------------------------------------------------------------

  always_ff @(negedge tck) begin
    case (state)
      SHIFT_IR: tdo <= instruction_shift[0];
      SHIFT_DR: tdo <= data_shift[0];
      default:  tdo <= 1'b0;
    endcase
  end

endmodule
