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

  logic                 accept;
  logic                 main_free;
  logic                 main_load;
  logic                 skid_load;
  logic                 main_valid_q;
  logic                 skid_valid_q;
  logic                 skid_valid_next;
  logic                 main_clk;
  logic                 skid_clk;
  logic [CMD_BITS-1:0]  incoming;
  logic [CMD_BITS-1:0]  main_q;
  logic [CMD_BITS-1:0]  skid_q;
  logic [3:0]           owed_q;
  logic [3:0]           owed_next;
  logic                 rsp_pop;
  logic [RSP_SLOTS-1:0] rsp_valid_q;
  logic [RSP_SLOTS-1:0] rsp_valid_above;
  logic [RSP_SLOTS-1:0] rsp_kept;
  logic [RSP_SLOTS-1:0] rsp_kept_below;
  logic [RSP_SLOTS-1:0] rsp_fill;
  logic [255:0]         rsp_q [RSP_SLOTS];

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
  assign rsp_pop = rsp_valid_q[0] & tile_rsp_ready;
  assign owed_next = owed_q + {3'd0, accept & ~tile_cmd_write} - {3'd0, rsp_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_q <= 4'd0;
    end else begin
      owed_q <= owed_next;
    end
  end

  // Shift the response queue towards slot 0, which drives the port
  assign rsp_valid_above = {1'b0, rsp_valid_q[RSP_SLOTS-1:1]};
  assign rsp_kept = rsp_pop ? rsp_valid_above : rsp_valid_q;
  assign rsp_kept_below = {rsp_kept[RSP_SLOTS-2:0], 1'b1};
  assign rsp_fill = rsp_kept_below & ~rsp_kept & {RSP_SLOTS{rsp_push}};

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      rsp_valid_q <= '0;
    end else begin
      rsp_valid_q <= rsp_kept | rsp_fill;
    end
  end

  for (genvar slot = 0; slot < RSP_SLOTS; slot++) begin : g_rsp
    logic         slot_clk;
    logic [255:0] shifted;
    logic [255:0] entry_q;

    if (slot == RSP_SLOTS - 1) begin : g_top
      assign shifted = rsp_push_data;
    end else begin : g_below
      assign shifted = rsp_q[slot+1];
    end

    clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (rsp_fill[slot] | (rsp_pop & rsp_valid_above[slot])),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry_q <= rsp_fill[slot] ? rsp_push_data : shifted;
    end

    assign rsp_q[slot] = entry_q;
  end

  assign tile_rsp_valid = rsp_valid_q[0];
  assign tile_rsp_data = rsp_q[0];
  assign commands_empty = ~main_valid_q & ~skid_valid_q;
  assign responses_empty = owed_q == 4'd0;

endmodule
