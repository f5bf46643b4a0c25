// Tile port
module tile_port (
  input  logic         clk,
  input  logic         port_rst_n,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         port_close,

  input  logic         tile_cmd_valid,
  output logic         tile_cmd_ready,
  input  logic         tile_cmd_write,
  input  logic [10:0]  tile_cmd_index,
  input  logic [255:0] tile_cmd_data,
  output logic         tile_rsp_valid,
  input  logic         tile_rsp_ready,
  output logic [255:0] tile_rsp_data,

  output logic         head_valid,
  output logic         head_write,
  output logic [10:0]  head_index,
  output logic [255:0] head_data,
  input  logic         head_pop,

  input  logic         rsp_push,
  input  logic [255:0] rsp_push_data,

  output logic         commands_empty,
  output logic         responses_empty
);

  localparam int CMD_BITS = 268;
  localparam int RSP_SLOTS = 8;
  localparam int BUFFER_SLOTS = RSP_SLOTS - 1;

  logic                    accept;
  logic                    main_free;
  logic                    main_load;
  logic                    skid_load;
  logic                    main_valid_q;
  logic                    skid_valid_q;
  logic                    skid_valid_next;
  logic                    main_clk;
  logic                    skid_clk;
  logic [CMD_BITS-1:0]     incoming;
  logic [CMD_BITS-1:0]     main_q;
  logic [CMD_BITS-1:0]     skid_q;
  logic [3:0]              owed_q;
  logic [3:0]              owed_next;
  logic                    taken_q;
  logic                    rsp_stored;
  logic                    rsp_waiting;
  logic                    rsp_load;
  logic                    rsp_clk;
  logic [2:0]              rsp_count_q;
  logic [BUFFER_SLOTS-1:0] rsp_write_ptr_q;
  logic [BUFFER_SLOTS-1:0] rsp_read_ptr_q;
  logic [255:0]            rsp_q [BUFFER_SLOTS];
  logic [255:0]            rsp_head;

  // Steer the new command to the head or the skid register
  assign incoming = {tile_cmd_write, tile_cmd_index, tile_cmd_data};
  assign accept = tile_cmd_valid & tile_cmd_ready;
  assign main_free = ~main_valid_q | head_pop;
  assign main_load = main_free & (skid_valid_q | accept);
  assign skid_load = accept & ~main_free;
  assign skid_valid_next = (skid_valid_q | accept) & ~main_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      main_valid_q <= ~main_free | skid_valid_q | accept;
      skid_valid_q <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      tile_cmd_ready <= 1'b0;
    end else begin
      tile_cmd_ready <= ~skid_valid_next & ~port_close & (owed_next != 4'(RSP_SLOTS));
    end
  end

  clock_gate u_main_gate (
    .clk       (clk),
    .enable    (main_load),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_q <= skid_valid_q ? skid_q : incoming;
  end

  always_ff @(posedge skid_clk) begin
    skid_q <= incoming;
  end

  assign head_valid = main_valid_q;
  assign {head_write, head_index, head_data} = main_q;

  // Reserve a response slot for every read as it is accepted
  // Counting at acceptance, not at issue, keeps reads held in the command registers inside the eight slots.
  // A response is uncounted one edge after it is taken, to keep tile_rsp_ready off the path to tile_cmd_ready.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_q <= 1'b0;
    end else begin
      taken_q <= tile_rsp_valid & tile_rsp_ready;
    end
  end

  assign owed_next = owed_q + {3'd0, accept & ~tile_cmd_write} - {3'd0, taken_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_q <= 4'd0;
    end else begin
      owed_q <= owed_next;
    end
  end

  // Load the output register from the buffer head, or from the push when the buffer is empty
  // A push is written into the buffer even when it goes straight to the output, and both pointers then advance past it.
  assign rsp_stored = rsp_count_q != 3'd0;
  assign rsp_waiting = rsp_stored | rsp_push;
  assign rsp_load = (~tile_rsp_valid | tile_rsp_ready) & rsp_waiting;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      tile_rsp_valid <= 1'b0;
    end else begin
      tile_rsp_valid <= rsp_waiting | (tile_rsp_valid & ~tile_rsp_ready);
    end
  end

  clock_gate u_rsp_gate (
    .clk       (clk),
    .enable    (rsp_load),
    .scan_en   (scan_en),
    .gated_clk (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    tile_rsp_data <= rsp_stored ? rsp_head : rsp_push_data;
  end

  // Keep the waiting responses in a circular buffer
  // Seven entries suffice, because the output register holds the eighth counted response.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      rsp_count_q <= 3'd0;
      rsp_write_ptr_q <= BUFFER_SLOTS'(1);
      rsp_read_ptr_q <= BUFFER_SLOTS'(1);
    end else begin
      rsp_count_q <= rsp_count_q + {2'd0, rsp_push} - {2'd0, rsp_load};
      if (rsp_push) begin
        rsp_write_ptr_q <= {rsp_write_ptr_q[BUFFER_SLOTS-2:0], rsp_write_ptr_q[BUFFER_SLOTS-1]};
      end
      if (rsp_load) begin
        rsp_read_ptr_q <= {rsp_read_ptr_q[BUFFER_SLOTS-2:0], rsp_read_ptr_q[BUFFER_SLOTS-1]};
      end
    end
  end

  for (genvar slot = 0; slot < BUFFER_SLOTS; slot++) begin : g_rsp
    logic         slot_clk;
    logic [255:0] entry_q;

    clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (rsp_push & rsp_write_ptr_q[slot]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry_q <= rsp_push_data;
    end

    assign rsp_q[slot] = entry_q;
  end

  always_comb begin
    rsp_head = '0;
    for (int slot = 0; slot < BUFFER_SLOTS; slot++) begin
      rsp_head = rsp_head | (rsp_q[slot] & {256{rsp_read_ptr_q[slot]}});
    end
  end

  assign commands_empty = ~main_valid_q & ~skid_valid_q;
  assign responses_empty = owed_q == 4'd0;

endmodule
