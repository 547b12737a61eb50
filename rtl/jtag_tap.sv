// IEEE 1149.1 test access port with IDCODE, BYPASS, boundary-scan control and the MBIST registers.
module jtag_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // BOUNDARY-SCAN REGISTER
  output logic        bsr_capture,
  output logic        bsr_shift,
  output logic        bsr_update,
  output logic        bsr_extest,
  input  logic        bsr_serial,

  // MBIST, REQUESTS IN TCK DOMAIN, STATUS FROM CORE DOMAIN
  output logic [1:0]  mbist_req,
  input  logic [31:0] mbist_status
);

  import pma_pkg::IDCODE;

  // TAP STATES
  localparam logic [3:0] TEST_LOGIC_RESET = 4'h0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'h1;
  localparam logic [3:0] SELECT_DR        = 4'h2;
  localparam logic [3:0] CAPTURE_DR       = 4'h3;
  localparam logic [3:0] SHIFT_DR         = 4'h4;
  localparam logic [3:0] EXIT1_DR         = 4'h5;
  localparam logic [3:0] PAUSE_DR         = 4'h6;
  localparam logic [3:0] EXIT2_DR         = 4'h7;
  localparam logic [3:0] UPDATE_DR        = 4'h8;
  localparam logic [3:0] SELECT_IR        = 4'h9;
  localparam logic [3:0] CAPTURE_IR       = 4'ha;
  localparam logic [3:0] SHIFT_IR         = 4'hb;
  localparam logic [3:0] EXIT1_IR         = 4'hc;
  localparam logic [3:0] PAUSE_IR         = 4'hd;
  localparam logic [3:0] EXIT2_IR         = 4'he;
  localparam logic [3:0] UPDATE_IR        = 4'hf;

  localparam logic [3:0] IR_EXTEST = 4'b0000;
  localparam logic [3:0] IR_SAMPLE = 4'b0001;
  localparam logic [3:0] IR_IDCODE = 4'b0010;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STAT = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  ir_shift;
  logic [3:0]  ir;
  logic [31:0] dr_shift;            // IDCODE, MBIST_STAT and MBIST_CTRL
  logic [31:0] dr_shift_next;
  logic        bypass;
  logic [31:0] status_sync;
  logic        select_bsr;
  logic        select_shared;
  logic        select_ctrl;
  logic        dr_serial;

  // STATE MACHINE
  always_comb begin
    state_next = state;
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // The EXTEST select has its own flop beside the instruction, so the pad muxes never see a decode glitch.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_IDCODE;
      bsr_extest <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
      bsr_extest <= 1'b0;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
      bsr_extest <= (ir_shift == IR_EXTEST);
    end
  end

  // DATA REGISTER SELECT
  assign select_bsr = (ir == IR_EXTEST) || (ir == IR_SAMPLE);
  assign select_ctrl = (ir == IR_MBIST_CTRL);
  assign select_shared = (ir == IR_IDCODE) || (ir == IR_MBIST_STAT) || select_ctrl;

  assign bsr_capture = select_bsr && (state == CAPTURE_DR);
  assign bsr_shift = select_bsr && (state == SHIFT_DR);
  assign bsr_update = select_bsr && (state == UPDATE_DR);

  // MBIST STATUS SYNCHRONIZER
  // The status word is static while done is set, and the core sets done last, so a word captured with done set is coherent.
  sync_2ff #(
    .WIDTH(32)
  ) u_sync_status (
    .clk(tck),
    .rst_n(trst_n),
    .d(mbist_status),
    .q(status_sync)
  );

  // SHARED DATA REGISTER
  always_comb begin
    dr_shift_next = {tdi, dr_shift[31:1]};
    if (select_ctrl) begin
      dr_shift_next[1] = tdi;
    end
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE:     dr_shift <= IDCODE;
        IR_MBIST_STAT: dr_shift <= status_sync;
        default:       dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shift_next;
    end
  end

  // BYPASS REGISTER
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      bypass <= 1'b0;
    end else if (state == SHIFT_DR) begin
      bypass <= tdi;
    end
  end

  // MBIST REQUESTS
  // Each request is a pulse of one tck period, well over two core periods, so the core side sees every request through its synchronizer.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_req <= 2'b00;
    end else if ((state == UPDATE_DR) && select_ctrl) begin
      mbist_req <= dr_shift[1:0];
    end else begin
      mbist_req <= 2'b00;
    end
  end

  // TEST DATA OUTPUT
  always_comb begin
    if (select_bsr) begin
      dr_serial = bsr_serial;
    end else if (select_shared) begin
      dr_serial = dr_shift[0];
    end else begin
      dr_serial = bypass;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_serial;
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
