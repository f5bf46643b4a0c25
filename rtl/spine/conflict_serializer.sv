// Conflict serializer
module conflict_serializer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         head_valid,
  input  logic         head_pixel_load,
  input  logic [1:0]   head_op,
  input  logic [3:0]   head_lane_en,
  input  logic [15:0]  head_lane_bank,
  input  logic [31:0]  head_lane_addr,
  input  logic [7:0]   head_sample,
  input  logic [11:0]  head_ticket,
  input  logic [9:0]   head_tag,
  output logic         head_pop,

  input  logic         tile_valid,
  input  logic         tile_write,
  input  logic [10:0]  tile_index,
  output logic         tile_pop,

  input  logic [3:0]   lane_in_credit,
  input  logic [2:0]   return_owed,
  input  logic [2:0]   return_credit,

  output logic         beat_valid,
  output logic         beat_tile,
  output logic [1:0]   beat_op,
  output logic [7:0]   beat_samples,
  output logic [9:0]   beat_tag,
  output logic         beat_last,
  output logic [3:0]   bank_active,
  output logic [31:0]  bank_addr,
  output logic [15:0]  bank_lanes,
  output logic [11:0]  bank_ticket,
  output logic [15:0]  bank_lane_select,
  output logic [3:0]   bank_tile_select
);

  localparam logic [2:0] LANE_CREDITS = 3'd3;
  localparam logic signed [6:0] RETURN_CREDITS = 7'sd7;

  logic [3:0] sent_q;
  logic       tile_turn_q;
  logic [2:0] credit_count_q [4];
  logic [3:0] credit_ok_q;
  logic signed [6:0] return_count_q;
  logic signed [6:0] return_count_next;
  logic       return_ok_q;
  logic [2:0] credit_count_next [4];
  logic [3:0] pending;
  logic [3:0] candidates [4];
  logic [3:0] pick [4];
  logic [3:0] picked;
  logic       request_last;
  logic       tile_waiting;
  logic       grant_tile;
  logic       send;
  logic       send_request;
  logic [7:0] tile_addr;
  logic       tile_odd_row;

  // Pick the lowest pending lane of each bank
  assign pending = head_lane_en & ~sent_q;

  always_comb begin
    picked = 4'd0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int lane = 0; lane < 4; lane++) begin
        candidates[bank][lane] = pending[lane] & head_lane_bank[4*lane + bank];
      end
      pick[bank] = candidates[bank] & (~candidates[bank] + 4'd1);
      picked = picked | pick[bank];
    end
  end

  // A PIXEL load goes to its bank as one beat
  assign request_last = head_pixel_load | ((pending & ~picked) == 4'd0);

  // Alternate between requests and tile beats, never inside a request
  assign tile_waiting = tile_valid;
  assign grant_tile = tile_waiting & (sent_q == 4'd0) & (tile_turn_q | ~head_valid);
  assign send = (&credit_ok_q) & return_ok_q & (head_valid | tile_waiting);
  assign send_request = send & ~grant_tile;
  assign head_pop = send_request & request_last;
  assign tile_pop = send & grant_tile;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_q <= 4'd0;
      tile_turn_q <= 1'b0;
    end else begin
      if (send_request) begin
        sent_q <= request_last ? 4'd0 : (sent_q | picked);
      end
      if (head_pop) begin
        tile_turn_q <= 1'b1;
      end else if (tile_pop) begin
        tile_turn_q <= 1'b0;
      end
    end
  end

  // Count lane credits, one beat takes one from every bank
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      credit_count_next[bank] = credit_count_q[bank] - {2'd0, send} + {2'd0, lane_in_credit[bank]};
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (!rst_n) begin
        credit_count_q[bank] <= LANE_CREDITS;
        credit_ok_q[bank] <= 1'b1;
      end else begin
        credit_count_q[bank] <= credit_count_next[bank];
        credit_ok_q[bank] <= credit_count_next[bank] != 3'd0;
      end
    end
  end

  // Count return credits, one a beat and one for each return cycle owed
  // Seven credits cover a beat's round trip through the banks and the return path and no
  // more, so every owed return cycle costs exactly one beat. The count goes negative when
  // several banks owe cycles at once.
  assign return_count_next = return_count_q - 7'(send) - 7'(return_owed) + 7'(return_credit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_count_q <= RETURN_CREDITS;
      return_ok_q <= 1'b1;
    end else begin
      return_count_q <= return_count_next;
      return_ok_q <= return_count_next > 7'sd0;
    end
  end

  // Place the tile pixel pair, even pixel in lane 0 and odd pixel in lane 1
  assign tile_addr = {tile_index[10:7], tile_index[5:2]};
  assign tile_odd_row = tile_index[6];

  // Tag bit 0 marks a tile read so that its result finds the response queue
  always_comb begin
    beat_valid = send;
    beat_tile = grant_tile;
    beat_op = grant_tile ? {1'b0, tile_write} : head_op;
    beat_samples = grant_tile ? {4{tile_index[1:0]}} : head_sample;
    beat_tag = grant_tile ? {9'd0, ~tile_write} : head_tag;
    beat_last = grant_tile | request_last;
    for (int bank = 0; bank < 4; bank++) begin
      bank_tile_select[bank] = grant_tile & (bank[1] == tile_odd_row);
      bank_lane_select[4*bank +: 4] = grant_tile ? 4'd0 : pick[bank];
      bank_active[bank] = grant_tile ? bank_tile_select[bank] : (pick[bank] != 4'd0);
      bank_addr[8*bank +: 8] = tile_addr;
      bank_ticket[3*bank +: 3] = 3'd0;
      if (grant_tile) begin
        bank_lanes[4*bank +: 4] = bank_tile_select[bank] ? (4'd1 << bank[0]) : 4'd0;
      end else if (head_pixel_load) begin
        bank_lanes[4*bank +: 4] = (pick[bank] != 4'd0) ? head_lane_en : 4'd0;
      end else begin
        bank_lanes[4*bank +: 4] = pick[bank];
      end
      if (!grant_tile) begin
        bank_addr[8*bank +: 8] = 8'd0;
        for (int lane = 0; lane < 4; lane++) begin
          bank_addr[8*bank +: 8] = bank_addr[8*bank +: 8] | (head_lane_addr[8*lane +: 8] & {8{pick[bank][lane]}});
          bank_ticket[3*bank +: 3] = bank_ticket[3*bank +: 3] | (head_ticket[3*lane +: 3] & {3{pick[bank][lane]}});
        end
      end
    end
  end

endmodule
