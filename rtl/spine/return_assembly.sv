// Return assembly
module return_assembly (
  input  logic         clk,
  input  logic         port_rst_n,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [3:0]   lane_out_valid,
  input  logic [3:0]   lane_out_replay,
  input  logic [3:0]   lane_out_tile,
  input  logic [15:0]  lane_out_lanes,
  input  logic [7:0]   lane_out_status,
  input  logic [511:0] lane_out_data,
  input  logic [39:0]  lane_out_tag,
  input  logic [3:0]   lane_out_beat_end,
  input  logic [3:0]   lane_out_last,
  output logic [3:0]   lane_out_credit,
  output logic [2:0]   return_owed,
  output logic [2:0]   return_credit,

  output logic [511:0] result_data,
  output logic [15:0]  return_select,
  input  logic [511:0] return_data,

  output logic         ret_valid,
  output logic [511:0] ret_data,
  output logic [9:0]   ret_tag,
  output logic [7:0]   ret_status,

  output logic         tile_rsp_push,
  output logic [255:0] tile_rsp_push_data,

  output logic         results_empty
);

  localparam int RESULT_SLOTS = 8;
  localparam int ENTRY_BITS = 148;
  localparam logic [1:0] STATUS_DONE = 2'd1;

  logic [ENTRY_BITS-1:0]   incoming [4];
  logic [ENTRY_BITS-1:0]   queue_q [4][RESULT_SLOTS];
  logic [RESULT_SLOTS-1:0] slot_valid_q [4];
  logic [RESULT_SLOTS-1:0] write_ptr_q [4];
  logic [RESULT_SLOTS-1:0] read_ptr_q [4];
  logic [ENTRY_BITS-1:0]   head [4];
  logic [3:0]              head_valid;
  logic [3:0]              head_replay;
  logic [3:0]              head_tile;
  logic [3:0]              head_lanes [4];
  logic [1:0]              head_status [4];
  logic [9:0]              head_tag [4];
  logic [3:0]              head_beat_end;
  logic [3:0]              head_last;
  logic [3:0]              replay_head;
  logic [3:0]              replay_pick;
  logic                    replay_mode;
  logic                    replay_take;
  logic                    replay_end;
  logic                    replay_lock_q;
  logic [3:0]              replay_bank_q;
  logic [3:0]              lane_covered;
  logic [3:0]              ret_lane_load;
  logic [3:0]              take;
  logic [3:0]              ended_now;
  logic [3:0]              source;
  logic [3:0]              first_source;
  logic [3:0]              pop;
  logic [3:0]              arriving_extra;
  logic [3:0]              popped_extra;
  logic                    beat_done;
  logic                    beat_last;
  logic                    beat_tile;
  logic                    tile_read;
  logic                    tile_read_done;
  logic                    tile_rsp_clk;
  logic                    beat_return;
  logic                    return_send;
  logic [7:0]              merged_status;
  logic [511:0]            merged_data;
  logic [9:0]              merged_tag;
  logic [3:0]              lane_captured;
  logic [3:0]              ended_q;
  logic                    acc_last_q;
  logic                    acc_tile_q;
  logic [7:0]              acc_status_q;
  logic [511:0]            acc_data_q;

  // Write the result entries into each bank's queue
  for (genvar bank = 0; bank < 4; bank++) begin : g_queue
    assign incoming[bank] = {lane_out_replay[bank], lane_out_tile[bank], lane_out_lanes[4*bank +: 4],
                             lane_out_status[2*bank +: 2], lane_out_tag[10*bank +: 10],
                             lane_out_beat_end[bank], lane_out_last[bank], lane_out_data[128*bank +: 128]};

    for (genvar slot = 0; slot < RESULT_SLOTS; slot++) begin : g_slot
      logic                  slot_clk;
      logic [ENTRY_BITS-1:0] entry_q;

      clock_gate u_slot_gate (
        .clk       (clk),
        .enable    (lane_out_valid[bank] & write_ptr_q[bank][slot]),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        entry_q <= incoming[bank];
      end

      assign queue_q[bank][slot] = entry_q;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid_q[bank] <= '0;
        write_ptr_q[bank] <= RESULT_SLOTS'(1);
        read_ptr_q[bank] <= RESULT_SLOTS'(1);
      end else begin
        slot_valid_q[bank] <= (slot_valid_q[bank] & ~(read_ptr_q[bank] & {RESULT_SLOTS{pop[bank]}}))
                            | (write_ptr_q[bank] & {RESULT_SLOTS{lane_out_valid[bank]}});
        if (lane_out_valid[bank]) begin
          write_ptr_q[bank] <= {write_ptr_q[bank][RESULT_SLOTS-2:0], write_ptr_q[bank][RESULT_SLOTS-1]};
        end
        if (pop[bank]) begin
          read_ptr_q[bank] <= {read_ptr_q[bank][RESULT_SLOTS-2:0], read_ptr_q[bank][RESULT_SLOTS-1]};
        end
      end
    end
  end

  // Read the head of each queue
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      head[bank] = '0;
      for (int slot = 0; slot < RESULT_SLOTS; slot++) begin
        head[bank] = head[bank] | (queue_q[bank][slot] & {ENTRY_BITS{read_ptr_q[bank][slot]}});
      end
      head_valid[bank] = |(slot_valid_q[bank] & read_ptr_q[bank]);
      {head_replay[bank], head_tile[bank], head_lanes[bank], head_status[bank], head_tag[bank],
       head_beat_end[bank], head_last[bank]} = head[bank][ENTRY_BITS-1:128];
      result_data[128*bank +: 128] = head[bank][127:0];
    end
  end

  // Send replay groups alone, lowest bank first, and hold the beat back meanwhile
  // A replayed PIXEL load can arrive as one entry a lane, so the return stays on that bank until beat_end.
  assign replay_head = head_valid & head_replay;
  assign replay_pick = replay_lock_q ? (replay_bank_q & head_valid) : (replay_head & (~replay_head + 4'd1));
  assign replay_mode = replay_lock_q | (replay_head != 4'd0);
  assign replay_take = replay_pick != 4'd0;
  assign replay_end = (replay_pick & head_beat_end) != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_lock_q <= 1'b0;
      replay_bank_q <= 4'd0;
    end else if (replay_take) begin
      replay_lock_q <= ~replay_end;
      replay_bank_q <= replay_pick;
    end
  end

  // Take the beat entries of banks whose group is still open
  assign take = head_valid & ~ended_q & {4{~replay_mode}};
  assign ended_now = ended_q | (take & head_beat_end);
  assign beat_done = ~replay_mode & (&ended_now);
  assign beat_last = acc_last_q | ((take & head_last) != 4'd0);
  assign beat_tile = acc_tile_q | ((take & head_tile) != 4'd0);
  assign pop = take | replay_pick;

  // Route the taken entries through the crossbar
  assign source = replay_mode ? replay_pick : take;
  assign first_source = source & (~source + 4'd1);

  always_comb begin
    merged_tag = 10'd0;
    merged_status = replay_mode ? 8'd0 : acc_status_q;
    lane_covered = 4'd0;
    lane_captured = 4'd0;
    for (int bank = 0; bank < 4; bank++) begin
      merged_tag = merged_tag | (head_tag[bank] & {10{first_source[bank]}});
      for (int lane = 0; lane < 4; lane++) begin
        return_select[4*bank + lane] = source[bank] & head_lanes[bank][lane] & (head_status[bank] == STATUS_DONE);
        merged_status[2*lane +: 2] = merged_status[2*lane +: 2]
                                   | (head_status[bank] & {2{source[bank] & head_lanes[bank][lane]}});
        lane_covered[lane] = lane_covered[lane] | (source[bank] & head_lanes[bank][lane]);
        lane_captured[lane] = lane_captured[lane] | return_select[4*bank + lane];
      end
    end
  end

  // Merge new lane data over what earlier cycles of the request gathered
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      merged_data[128*lane +: 128] = return_data[128*lane +: 128];
      if (!replay_mode && acc_status_q[2*lane +: 2] == STATUS_DONE) begin
        merged_data[128*lane +: 128] = merged_data[128*lane +: 128] | acc_data_q[128*lane +: 128];
      end
    end
  end

  assign tile_read = merged_tag[0];
  assign beat_return = beat_done & beat_last & ~beat_tile;
  assign tile_read_done = beat_done & beat_tile & tile_read;

  // Register the tile response before it travels to the tile port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_rsp_push <= 1'b0;
    end else begin
      tile_rsp_push <= tile_read_done;
    end
  end

  clock_gate u_tile_rsp_gate (
    .clk       (clk),
    .enable    (tile_read_done),
    .scan_en   (scan_en),
    .gated_clk (tile_rsp_clk)
  );

  always_ff @(posedge tile_rsp_clk) begin
    tile_rsp_push_data <= merged_data[255:0];
  end

  // Track the open beat and the request gathered so far
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ended_q <= 4'd0;
      acc_last_q <= 1'b0;
      acc_tile_q <= 1'b0;
      acc_status_q <= 8'd0;
    end else if (!replay_mode) begin
      if (beat_done) begin
        ended_q <= 4'd0;
        acc_last_q <= 1'b0;
        acc_tile_q <= 1'b0;
        acc_status_q <= (beat_last | beat_tile) ? 8'd0 : merged_status;
      end else begin
        ended_q <= ended_now;
        acc_last_q <= beat_last;
        acc_tile_q <= beat_tile;
        acc_status_q <= merged_status;
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_gather
    logic         gather_clk;
    logic [127:0] gather_q;

    clock_gate u_gather_gate (
      .clk       (clk),
      .enable    (lane_captured[lane] & ~replay_mode),
      .scan_en   (scan_en),
      .gated_clk (gather_clk)
    );

    always_ff @(posedge gather_clk) begin
      gather_q <= return_data[128*lane +: 128];
    end

    assign acc_data_q[128*lane +: 128] = gather_q;
  end

  // Load the return register, which also gathers the entries of a replay group
  // A group's first entry clears the lanes it does not cover, later entries write only their own lanes.
  assign return_send = beat_return | (replay_take & replay_end);
  assign ret_lane_load = {4{beat_return | (replay_take & ~replay_lock_q)}} | (lane_covered & {4{replay_lock_q}});

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= return_send;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_return | (replay_take & ~replay_lock_q)) begin
      ret_tag <= merged_tag;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_ret
    logic         lane_clk;
    logic [127:0] lane_data_q;

    // Reset the status so that no lane reads unknown before the first return
    always_ff @(posedge clk) begin
      if (!port_rst_n) begin
        ret_status[2*lane +: 2] <= 2'd0;
      end else if (ret_lane_load[lane]) begin
        ret_status[2*lane +: 2] <= merged_status[2*lane +: 2];
      end
    end

    clock_gate u_ret_gate (
      .clk       (clk),
      .enable    (ret_lane_load[lane]),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_data_q <= merged_data[128*lane +: 128];
    end

    assign ret_data[128*lane +: 128] = lane_data_q;
  end

  // Give back one result credit for each entry taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_out_credit <= 4'd0;
    end else begin
      lane_out_credit <= pop;
    end
  end

  // Count return cycles owed and finished
  // A replayed entry, and an entry that does not end its beat (a later read of a PIXEL
  // load), holds the return path for a cycle of its own, so the serializer pays for it
  // with a beat as it arrives. One credit comes back for each such entry and each beat.
  assign arriving_extra = lane_out_valid & (lane_out_replay | ~lane_out_beat_end);
  assign popped_extra = pop & (head_replay | ~head_beat_end);
  assign return_owed = 3'(arriving_extra[0]) + 3'(arriving_extra[1]) + 3'(arriving_extra[2]) + 3'(arriving_extra[3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_credit <= 3'd0;
    end else begin
      return_credit <= 3'(beat_done) + 3'(popped_extra[0]) + 3'(popped_extra[1]) + 3'(popped_extra[2]) + 3'(popped_extra[3]);
    end
  end

  always_comb begin
    results_empty = lane_out_valid == 4'd0;
    for (int bank = 0; bank < 4; bank++) begin
      results_empty = results_empty & (slot_valid_q[bank] == '0);
    end
  end

endmodule
