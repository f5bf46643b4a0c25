// MBIST controller
module mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        spine_empty,
  input  logic [3:0]  bist_idle,
  input  logic [31:0] bist_fail,

  output logic        port_close,
  output logic        bist_flush,
  output logic        bist_active,
  output logic        bist_ce,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic        bist_wdata,
  output logic        bist_check,
  output logic        bist_expect,
  output logic        bist_clear,

  output logic        mbist_running,
  output logic        mbist_done,
  output logic [31:0] mbist_fail,
  output logic [15:0] mbist_cycles
);

  localparam logic [1:0] STATE_IDLE  = 2'd0;
  localparam logic [1:0] STATE_DRAIN = 2'd1;
  localparam logic [1:0] STATE_MARCH = 2'd2;
  localparam logic [1:0] STATE_TAIL  = 2'd3;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] TAIL_CYCLES = 3'd4;

  logic [1:0] state_q;
  logic [1:0] settle_q;
  logic       drained;
  logic       bist_active_q;
  logic [2:0] element_q;
  logic [7:0] word_q;
  logic       second_q;
  logic       two_op;
  logic       op_write;
  logic       op_down;
  logic       march_end;
  logic       word_end;
  logic [2:0] tail_q;
  logic       read_expect;
  logic       op_expect_q;
  logic       tail_end;

  // Wait until the spine and the banks hold nothing, seen three cycles in a row
  // The third sample covers a request taken at the edge at which the ports close.
  assign drained = spine_empty & (&bist_idle);
  assign tail_end = tail_q == 3'd0;

  // Step through the March C- elements
  assign two_op = (element_q != 3'd0) & (element_q != LAST_ELEMENT);
  assign op_write = (element_q == 3'd0) | second_q;
  assign op_down = (element_q == 3'd3) | (element_q == 3'd4);
  assign word_end = ~two_op | second_q;
  assign march_end = word_end & (word_q == 8'd255) & (element_q == LAST_ELEMENT);
  assign read_expect = (element_q == 3'd2) | (element_q == 3'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
      settle_q <= 2'd0;
      bist_active_q <= 1'b0;
      bist_clear <= 1'b0;
      bist_flush <= 1'b0;
      element_q <= 3'd0;
      word_q <= 8'd0;
      second_q <= 1'b0;
      tail_q <= 3'd0;
      mbist_running <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= 32'd0;
      mbist_cycles <= 16'd0;
    end else begin
      bist_clear <= 1'b0;
      bist_flush <= 1'b0;
      case (state_q)
        STATE_IDLE: begin
          if (start) begin
            state_q <= STATE_DRAIN;
            bist_flush <= 1'b1;
            settle_q <= 2'd0;
            mbist_running <= 1'b1;
            mbist_done <= 1'b0;
            mbist_fail <= 32'd0;
            mbist_cycles <= 16'd0;
          end
        end
        STATE_DRAIN: begin
          settle_q <= drained ? settle_q + 2'd1 : 2'd0;
          if (drained && settle_q == 2'd2) begin
            state_q <= STATE_MARCH;
            bist_active_q <= 1'b1;
            bist_clear <= 1'b1;
            element_q <= 3'd0;
            word_q <= 8'd0;
            second_q <= 1'b0;
          end
        end
        STATE_MARCH: begin
          second_q <= two_op & ~second_q;
          if (word_end) begin
            word_q <= word_q + 8'd1;
            if (word_q == 8'd255) begin
              element_q <= element_q + 3'd1;
            end
          end
          if (march_end) begin
            state_q <= STATE_TAIL;
            tail_q <= TAIL_CYCLES - 3'd1;
          end
        end
        STATE_TAIL: begin
          tail_q <= tail_q - 3'd1;
          if (tail_end) begin
            state_q <= STATE_IDLE;
            bist_active_q <= 1'b0;
            mbist_running <= 1'b0;
            mbist_done <= 1'b1;
            mbist_fail <= bist_fail;
          end
        end
      endcase
      if (bist_active_q) begin
        mbist_cycles <= mbist_cycles + 16'd1;
      end
    end
  end

  // Drive one March access a cycle, and judge each read one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_addr <= 8'd0;
      bist_wdata <= 1'b0;
      op_expect_q <= 1'b0;
      bist_check <= 1'b0;
      bist_expect <= 1'b0;
    end else begin
      bist_ce <= state_q == STATE_MARCH;
      bist_we <= op_write;
      bist_addr <= op_down ? ~word_q : word_q;
      bist_wdata <= op_write & (element_q == 3'd1 | element_q == 3'd3);
      op_expect_q <= read_expect;
      bist_check <= bist_ce & ~bist_we;
      bist_expect <= op_expect_q;
    end
  end

  assign port_close = mbist_running;
  assign bist_active = bist_active_q;

endmodule
