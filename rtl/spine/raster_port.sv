// Raster port
module raster_port (
  input  logic        clk,
  input  logic        port_rst_n,
  input  logic        rst_n,
  input  logic        port_close,
  input  logic        scan_en,

  input  logic        rast_issue_valid,
  output logic        rast_issue_ready,
  input  logic [7:0]  rast_issue_quad,
  input  logic [3:0]  rast_issue_cover,
  output logic        rast_ticket_valid,
  output logic [11:0] rast_ticket,
  input  logic        rast_release_valid,
  input  logic [7:0]  rast_release_quad,
  input  logic [3:0]  rast_release_cover,

  output logic [3:0]  order_issue_valid,
  output logic [7:0]  order_issue_addr,
  input  logic [3:0]  order_issue_credit,
  input  logic [3:0]  order_ticket_valid,
  input  logic [11:0] order_ticket,
  output logic [3:0]  order_release_valid,
  output logic [7:0]  order_release_addr
);

  localparam logic [2:0] ISSUE_CREDITS = 3'd6;
  localparam int QUEUE_DEPTH = 8;

  logic                   accept;
  logic                   issue_valid_q;
  logic [7:0]             issue_quad_q;
  logic [3:0]             issue_cover_q;
  logic [3:0]             issue_sent;
  logic [3:0]             credit_return_q;
  logic [2:0]             credit_q [4];
  logic [2:0]             credit_next [4];
  logic [3:0]             bank_free;
  logic [3:0]             bank_last;
  logic                   room_idle;
  logic                   room_tight;
  logic [3:0]             queue_count_q;
  logic [3:0]             queue_count_next;
  logic [3:0]             cover_q [QUEUE_DEPTH];
  logic [2:0]             cover_write_q;
  logic [2:0]             cover_read_q;
  logic [3:0]             head_cover;
  logic [2:0]             ticket_q [4][QUEUE_DEPTH];
  logic [2:0]             ticket_write_q [4];
  logic [2:0]             ticket_read_q [4];
  logic [3:0]             ticket_count_q [4];
  logic [3:0]             ticket_ready;
  logic                   gather;
  logic                   release_valid_q;
  logic [7:0]             release_quad_q;
  logic [3:0]             release_cover_q;
  logic                   issue_clk;
  logic                   release_clk;

  // Register the issue and split it over the covered banks
  assign accept = rast_issue_valid & rast_issue_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= accept;
    end
  end

  // Clock the port's quad and cover registers only on an accepted issue or a release
  // Their inputs then reach the flip-flops without an enable mux, so the hold delay that the direct input paths need
  // stays off the valid, which times against the gate's enable.
  clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_quad_q <= rast_issue_quad;
    issue_cover_q <= rast_issue_cover;
  end

  assign issue_sent = issue_cover_q & {4{issue_valid_q}};
  assign order_issue_valid = issue_sent;
  assign order_issue_addr = issue_quad_q;

  // Register the returned credits, which cross the die from the banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return_q <= 4'd0;
    end else begin
      credit_return_q <= order_issue_credit;
    end
  end

  // Count issue credits, charged when the event leaves for the bank
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      credit_next[bank] = credit_q[bank] - {2'd0, issue_sent[bank]} + {2'd0, credit_return_q[bank]};
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (!rst_n) begin
        credit_q[bank] <= ISSUE_CREDITS;
      end else begin
        credit_q[bank] <= credit_next[bank];
      end
    end
  end

  // Leave room for the issue that the port takes at this edge, which is charged one edge later
  // Only the last gate of the ready register sees the port's accept, which arrives late in the cycle.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_free[bank] = credit_next[bank] != 3'd0;
      bank_last[bank] = credit_next[bank] == 3'd1;
    end
  end

  assign queue_count_next = queue_count_q + {3'd0, issue_valid_q} - {3'd0, gather};
  assign room_idle = (&bank_free) & (queue_count_next < 4'(QUEUE_DEPTH)) & ~port_close;
  assign room_tight = ((rast_issue_cover & bank_last) != 4'd0) | (queue_count_next == 4'(QUEUE_DEPTH - 1));

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      rast_issue_ready <= 1'b0;
    end else begin
      rast_issue_ready <= room_idle & ~(accept & room_tight);
    end
  end

  // Queue the cover masks of issues in issue order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count_q <= 4'd0;
      cover_write_q <= 3'd0;
      cover_read_q <= 3'd0;
    end else begin
      queue_count_q <= queue_count_next;
      if (issue_valid_q) begin
        cover_write_q <= cover_write_q + 3'd1;
      end
      if (gather) begin
        cover_read_q <= cover_read_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid_q) begin
      cover_q[cover_write_q] <= issue_cover_q;
    end
  end

  assign head_cover = cover_q[cover_read_q];

  // Queue each bank's tickets as they arrive
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (!rst_n) begin
        ticket_write_q[bank] <= 3'd0;
        ticket_read_q[bank] <= 3'd0;
        ticket_count_q[bank] <= 4'd0;
      end else begin
        if (order_ticket_valid[bank]) begin
          ticket_write_q[bank] <= ticket_write_q[bank] + 3'd1;
        end
        if (gather & head_cover[bank]) begin
          ticket_read_q[bank] <= ticket_read_q[bank] + 3'd1;
        end
        ticket_count_q[bank] <= ticket_count_q[bank] + {3'd0, order_ticket_valid[bank]}
                              - {3'd0, gather & head_cover[bank]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (order_ticket_valid[bank]) begin
        ticket_q[bank][ticket_write_q[bank]] <= order_ticket[3*bank +: 3];
      end
    end
  end

  // Hand out the oldest issue once every covered bank has its ticket
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      ticket_ready[bank] = ~head_cover[bank] | (ticket_count_q[bank] != 4'd0);
    end
  end

  assign gather = (queue_count_q != 4'd0) & (&ticket_ready);

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      rast_ticket_valid <= 1'b0;
    end else begin
      rast_ticket_valid <= gather;
    end
  end

  always_ff @(posedge clk) begin
    if (gather) begin
      for (int bank = 0; bank < 4; bank++) begin
        rast_ticket[3*bank +: 3] <= ticket_q[bank][ticket_read_q[bank]] & {3{head_cover[bank]}};
      end
    end
  end

  // Register releases and split them over the banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid_q <= 1'b0;
    end else begin
      release_valid_q <= rast_release_valid;
    end
  end

  clock_gate u_release_gate (
    .clk       (clk),
    .enable    (rast_release_valid),
    .scan_en   (scan_en),
    .gated_clk (release_clk)
  );

  always_ff @(posedge release_clk) begin
    release_quad_q <= rast_release_quad;
    release_cover_q <= rast_release_cover;
  end

  assign order_release_valid = release_cover_q & {4{release_valid_q}};
  assign order_release_addr = release_quad_q;

endmodule
