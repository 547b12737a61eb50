// Memory self-test controller for the 12 SRAM macros, started and cleared from the TAP.
module mbist_ctrl (
  input  logic         clk,
  input  logic         rst_n,

  // TAP REQUESTS, TCK DOMAIN
  input  logic [1:0]   tap_req,        // [0] start, [1] clear

  // STATUS
  output logic         mbist_hold,
  output logic         done,
  output logic         fail,
  output logic [11:0]  fail_map,
  output logic [17:0]  cycles,

  // SINGLE-PORT GROUP, CP MEMORIES THEN SP MEMORIES
  output logic         bist_sp_en,
  output logic         bist_sp_men,
  output logic         bist_sp_wen,
  output logic         bist_sp_ren,
  output logic [8:0]   bist_sp_addr,
  output logic [31:0]  bist_sp_din,
  input  logic [255:0] bist_sp_dout,   // macro m in [32*m +: 32], m as in fail_map

  // TWO-PORT GROUP, TRANSFORM BANKS
  output logic         bist_tp_a_en,
  output logic         bist_tp_a_men,
  output logic         bist_tp_a_wen,
  output logic         bist_tp_a_ren,
  output logic [7:0]   bist_tp_a_addr,
  output logic [31:0]  bist_tp_a_din,
  input  logic [127:0] bist_tp_a_dout, // u_tb_mem[b][k] in [32*(2*b+k) +: 32]
  output logic         bist_tp_b_en,
  output logic         bist_tp_b_men,
  output logic         bist_tp_b_wen,
  output logic         bist_tp_b_ren,
  output logic [7:0]   bist_tp_b_addr,
  output logic [31:0]  bist_tp_b_din,
  input  logic [127:0] bist_tp_b_dout
);

  localparam logic [2:0] HOLD_WAIT = 3'd3;     // cycles from mbist_hold to BIST_EN, less one
  localparam logic [2:0] GUARD_WAIT = 3'd1;    // idle cycles around a BIST_EN change, less one
  localparam logic [2:0] DRAIN_WAIT = 3'd2;    // last read launch to BIST_EN fall, less two

  typedef enum logic [3:0] {
    S_IDLE    = 4'd0,
    S_CLEAR   = 4'd1,
    S_START   = 4'd2,
    S_HOLD    = 4'd3,
    S_ENABLE  = 4'd4,
    S_RUN     = 4'd5,
    S_DRAIN   = 4'd6,
    S_DISABLE = 4'd7,
    S_FINISH  = 4'd8
  } mbist_state_t;

  mbist_state_t state;
  logic [1:0]   req_sync;
  logic [1:0]   req_seen;
  logic         clear_rose;
  logic         start_event;
  logic         clear_event;
  logic [2:0]   wait_count;
  logic         wait_over;
  logic [1:0]   background;
  logic [31:0]  pattern;
  logic         counting;
  logic         bist_enable;

  logic         march_start;
  logic         port_b;
  logic         sp_valid;
  logic         sp_write;
  logic         sp_read;
  logic [8:0]   sp_addr;
  logic         sp_invert;
  logic         sp_last;
  logic         tp_valid;
  logic         tp_write;
  logic         tp_read;
  logic [7:0]   tp_addr;
  logic         tp_invert;
  logic         tp_last;
  logic         tp_start;

  logic [1:0]   sp_read_pipe;
  logic [1:0]   tp_a_read_pipe;
  logic [1:0]   tp_b_read_pipe;
  logic [31:0]  sp_expect_d1;
  logic [31:0]  sp_expect_d2;
  logic [31:0]  tp_expect_d1;
  logic [31:0]  tp_expect_d2;
  logic [11:0]  mismatch;

  // REQUEST SYNCHRONIZER
  sync_2ff #(
    .WIDTH(2)
  ) u_sync_req (
    .clk(clk),
    .rst_n(rst_n),
    .d(tap_req),
    .q(req_sync)
  );

  // A write of both bits raises the two lines on one tck edge, but each bit
  // resolves in its own synchronizer and may come one core edge after the
  // other. A clear is therefore taken one cycle after its line rises, so a
  // start that resolves in that cycle wins and the pair is one start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen <= 2'b00;
      clear_rose <= 1'b0;
    end else begin
      req_seen <= req_sync;
      clear_rose <= req_sync[1] && !req_seen[1];
    end
  end

  assign start_event = req_sync[0] && !req_seen[0];
  assign clear_event = clear_rose;

  // SEQUENCE
  assign wait_over = (wait_count == 3'd0);
  assign march_start = ((state == S_ENABLE) && wait_over) || ((state == S_RUN) && sp_last && (background != 2'd3));
  assign tp_start = march_start || (tp_last && !port_b);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      wait_count <= 3'd0;
      mbist_hold <= 1'b0;
      bist_enable <= 1'b0;
      background <= 2'd0;
      port_b <= 1'b0;
      done <= 1'b0;
    end else begin
      case (state)
        S_IDLE: begin
          if (start_event) begin
            done <= 1'b0;
            state <= S_START;
          end else if (clear_event) begin
            done <= 1'b0;
            state <= S_CLEAR;
          end
        end

        S_CLEAR: begin
          state <= S_IDLE;
        end

        S_START: begin
          mbist_hold <= 1'b1;
          wait_count <= HOLD_WAIT;
          state <= S_HOLD;
        end

        S_HOLD: begin
          if (wait_over) begin
            bist_enable <= 1'b1;
            wait_count <= GUARD_WAIT;
            state <= S_ENABLE;
          end else begin
            wait_count <= wait_count - 1'b1;
          end
        end

        S_ENABLE: begin
          if (wait_over) begin
            background <= 2'd0;
            port_b <= 1'b0;
            state <= S_RUN;
          end else begin
            wait_count <= wait_count - 1'b1;
          end
        end

        S_RUN: begin
          if (tp_last) begin
            port_b <= !port_b;
          end
          if (sp_last) begin
            if (background == 2'd3) begin
              wait_count <= DRAIN_WAIT;
              state <= S_DRAIN;
            end else begin
              background <= background + 1'b1;
            end
          end
        end

        S_DRAIN: begin
          if (wait_over) begin
            bist_enable <= 1'b0;
            wait_count <= GUARD_WAIT;
            state <= S_DISABLE;
          end else begin
            wait_count <= wait_count - 1'b1;
          end
        end

        S_DISABLE: begin
          if (wait_over) begin
            mbist_hold <= 1'b0;
            state <= S_FINISH;
          end else begin
            wait_count <= wait_count - 1'b1;
          end
        end

        S_FINISH: begin
          done <= 1'b1;
          state <= S_IDLE;
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // MARCH SEQUENCERS
  // The two groups take the same 5,120 operations per background (10 x 512, and 10 x 256 on each port), so they finish together.
  mbist_march #(
    .ADDR_BITS(9)
  ) u_march_sp (
    .clk(clk),
    .rst_n(rst_n),
    .start(march_start),
    .op_valid(sp_valid),
    .op_write(sp_write),
    .op_read(sp_read),
    .op_addr(sp_addr),
    .op_invert(sp_invert),
    .last(sp_last)
  );

  mbist_march #(
    .ADDR_BITS(8)
  ) u_march_tp (
    .clk(clk),
    .rst_n(rst_n),
    .start(tp_start),
    .op_valid(tp_valid),
    .op_write(tp_write),
    .op_read(tp_read),
    .op_addr(tp_addr),
    .op_invert(tp_invert),
    .last(tp_last)
  );

  // DATA BACKGROUNDS
  always_comb begin
    case (background)
      2'd0: pattern = 32'h0000_0000;
      2'd1: pattern = 32'h5555_5555;
      2'd2: pattern = 32'h3333_3333;
      default: pattern = 32'h0F0F_0F0F;
    endcase
  end

  // MEMORY PORT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_sp_men <= 1'b0;
      bist_sp_wen <= 1'b0;
      bist_sp_ren <= 1'b0;
      bist_tp_a_men <= 1'b0;
      bist_tp_b_men <= 1'b0;
      bist_tp_a_wen <= 1'b0;
      bist_tp_a_ren <= 1'b0;
    end else begin
      bist_sp_men <= sp_valid;
      bist_sp_wen <= sp_write;
      bist_sp_ren <= sp_read;
      bist_tp_a_men <= tp_valid && !port_b;
      bist_tp_b_men <= tp_valid && port_b;
      bist_tp_a_wen <= tp_write;
      bist_tp_a_ren <= tp_read;
    end
  end

  // The write data doubles as the expected read data, because a read cycle carries no write.
  always_ff @(posedge clk) begin
    bist_sp_addr <= sp_addr;
    bist_sp_din <= pattern ^ {32{sp_invert}};
    bist_tp_a_addr <= tp_addr;
    bist_tp_a_din <= pattern ^ {32{tp_invert}};
  end

  assign bist_sp_en = bist_enable;
  assign bist_tp_a_en = bist_enable;
  assign bist_tp_b_en = bist_enable;
  assign bist_tp_b_wen = bist_tp_a_wen;
  assign bist_tp_b_ren = bist_tp_a_ren;
  assign bist_tp_b_addr = bist_tp_a_addr;
  assign bist_tp_b_din = bist_tp_a_din;

  // READ COMPARE PIPELINE
  // A read launched at edge n is in the wrapper's read register after edge n+2 and is compared at edge n+3.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sp_read_pipe <= 2'b00;
      tp_a_read_pipe <= 2'b00;
      tp_b_read_pipe <= 2'b00;
    end else begin
      sp_read_pipe <= {sp_read_pipe[0], bist_sp_ren};
      tp_a_read_pipe <= {tp_a_read_pipe[0], bist_tp_a_men && bist_tp_a_ren};
      tp_b_read_pipe <= {tp_b_read_pipe[0], bist_tp_b_men && bist_tp_b_ren};
    end
  end

  always_ff @(posedge clk) begin
    sp_expect_d1 <= bist_sp_din;
    sp_expect_d2 <= sp_expect_d1;
    tp_expect_d1 <= bist_tp_a_din;
    tp_expect_d2 <= tp_expect_d1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch <= '0;
    end else begin
      for (int m = 0; m < 8; m++) begin
        mismatch[m] <= sp_read_pipe[1] && (bist_sp_dout[32*m +: 32] != sp_expect_d2);
      end
      for (int m = 0; m < 4; m++) begin
        mismatch[8+m] <= (tp_a_read_pipe[1] && (bist_tp_a_dout[32*m +: 32] != tp_expect_d2))
                      || (tp_b_read_pipe[1] && (bist_tp_b_dout[32*m +: 32] != tp_expect_d2));
      end
    end
  end

  // RESULTS
  // Done falls one cycle before the results are cleared and rises one cycle after they stop, so the TAP never captures a mixed word with done set.
  assign counting = (state == S_HOLD) || (state == S_ENABLE) || (state == S_RUN) || (state == S_DRAIN) || (state == S_DISABLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
      fail_map <= '0;
      cycles <= '0;
    end else if ((state == S_START) || (state == S_CLEAR)) begin
      fail <= 1'b0;
      fail_map <= '0;
      cycles <= '0;
    end else begin
      fail <= fail || (|mismatch);
      fail_map <= fail_map | mismatch;
      if (counting) begin
        cycles <= cycles + 1'b1;
      end
    end
  end

  // ASSERTIONS
  groups_in_step : assert property (
    @(posedge clk) disable iff (!rst_n)
    !sp_last || (tp_last && port_b)
  );

  // pair skew within one core edge
  request_pair_skew : assert property (
    @(posedge clk) disable iff (!rst_n)
    !((state == S_CLEAR) && start_event)
  );

  bist_en_guard : assert property (
    @(posedge clk) disable iff (!rst_n)
    !((bist_enable != $past(bist_enable)) && (bist_sp_men || bist_tp_a_men || bist_tp_b_men || $past(bist_sp_men || bist_tp_a_men || bist_tp_b_men)))
  );

endmodule
