// Bank lane pipeline

module bank_pipe #(
  parameter int RESULT_SLOTS = 8,
  parameter int LANE_CREDITS = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // Lanes into the bank
  input  logic         lane_in_valid,
  input  logic         lane_in_active,
  input  logic         lane_in_tile,
  input  logic [1:0]   lane_in_op,
  input  logic [7:0]   lane_in_addr,
  input  logic [3:0]   lane_in_lanes,
  input  logic [7:0]   lane_in_samples,
  input  logic [2:0]   lane_in_ticket,
  input  logic [127:0] lane_in_data,
  input  logic [9:0]   lane_in_tag,
  input  logic         lane_in_last,
  output logic         lane_in_credit,

  // Results out of the bank
  output logic         lane_out_valid,
  output logic         lane_out_replay,
  output logic         lane_out_tile,
  output logic [3:0]   lane_out_lanes,
  output logic [1:0]   lane_out_status,
  output logic [127:0] lane_out_data,
  output logic [9:0]   lane_out_tag,
  output logic         lane_out_beat_end,
  output logic         lane_out_last,
  input  logic         lane_out_credit,

  // Interlock check of the buffer head
  output logic [7:0]   check_addr,
  output logic [2:0]   check_ticket,
  input  logic         check_oldest,
  input  logic         check_in_flight,
  input  logic         check_release,
  input  logic [2:0]   check_distance,

  // Uniform flags
  output logic [7:0]   flag_read_addr,
  input  logic         flag_uniform,
  output logic         flag_write_en,
  output logic         flag_write_value,

  // Replay queue
  output logic         park_reserve,
  output logic         park_valid,
  output logic [2:0]   park_distance,
  output logic [1:0]   park_op,
  output logic [3:0]   park_lanes,
  output logic [7:0]   park_samples,
  output logic [9:0]   park_tag,
  input  logic         queue_full,
  input  logic         queue_empty,
  input  logic         replay_valid,
  input  logic         replay_retry,
  input  logic [7:0]   replay_addr,
  input  logic [1:0]   replay_op,
  input  logic [3:0]   replay_lanes,
  input  logic [7:0]   replay_samples,
  input  logic [127:0] replay_data,
  input  logic [9:0]   replay_tag,
  input  logic         replay_wake,
  input  logic         replay_block,
  output logic         replay_consume,

  // MBIST, from the pin registers
  input  logic         bist_flush,
  input  logic         bist_active,
  output logic         bist_idle,

  // Macro access, one enable and copy select a sample
  output logic [3:0]   macro_ce,
  output logic         macro_we,
  output logic [7:0]   macro_addr,
  output logic [127:0] macro_wdata,
  output logic [3:0]   macro_copy,
  input  logic [511:0] macro_rdata
);

  localparam int CREDIT_BITS = $clog2(RESULT_SLOTS + 2);

  localparam logic [1:0] OP_LOAD = 2'd0;
  localparam logic [1:0] OP_STORE = 2'd1;
  localparam logic [1:0] OP_STORE_PIXEL = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  localparam logic [1:0] STATUS_IDLE = 2'd0;
  localparam logic [1:0] STATUS_DONE = 2'd1;
  localparam logic [1:0] STATUS_RETRY = 2'd2;
  localparam logic [1:0] STATUS_ERROR = 2'd3;

  // Input buffer
  logic [LANE_CREDITS-1:0] buffer_valid;
  logic [LANE_CREDITS-1:0] write_ptr;
  logic [LANE_CREDITS-1:0] read_ptr;
  logic                    buffer_active [LANE_CREDITS];
  logic                    buffer_tile [LANE_CREDITS];
  logic [1:0]              buffer_op [LANE_CREDITS];
  logic [7:0]              buffer_addr [LANE_CREDITS];
  logic [3:0]              buffer_lanes [LANE_CREDITS];
  logic [7:0]              buffer_samples [LANE_CREDITS];
  logic [2:0]              buffer_ticket [LANE_CREDITS];
  logic [127:0]            buffer_data [LANE_CREDITS];
  logic [9:0]              buffer_tag [LANE_CREDITS];
  logic                    buffer_last [LANE_CREDITS];

  logic                    head_valid;
  logic                    head_active;
  logic                    head_tile;
  logic [1:0]              head_op;
  logic [7:0]              head_addr;
  logic [3:0]              head_lanes;
  logic [7:0]              head_samples;
  logic [2:0]              head_ticket;
  logic [127:0]            head_data;
  logic [9:0]              head_tag;
  logic                    head_last;

  // Continuation of a multi-cycle entry
  logic                    cont_valid;
  logic                    cont_replay;
  logic                    cont_expand;
  logic [3:0]              cont_lanes;

  // Candidate
  logic                    use_replay;
  logic                    cand_present;
  logic                    head_hold;
  logic                    cand_active;
  logic                    cand_tile;
  logic [1:0]              cand_op;
  logic [7:0]              cand_addr;
  logic [3:0]              cand_lanes;
  logic [7:0]              cand_samples;
  logic [127:0]            cand_data;
  logic [9:0]              cand_tag;
  logic                    cand_last;
  logic                    cand_flush;

  // Decision
  logic [CREDIT_BITS-1:0]  credit_count;
  logic                    credit_ok;
  logic                    flushed;
  logic                    bist_seen;
  logic                    no_park;
  logic                    go;
  logic                    take_credit;
  logic                    cand_reserved;
  logic                    needs_check;
  logic                    perform;
  logic                    park_needed;
  logic                    park;
  logic                    refuse_retry;
  logic                    refuse_error;
  logic                    is_load;
  logic                    is_store;
  logic                    is_store_pixel;
  logic                    load_broadcast;
  logic                    load_single;
  logic                    store_plain;
  logic                    expand_read;
  logic                    expand_write;
  logic [3:0]              lane_pick;
  logic [1:0]              sample_pick;
  logic [3:0]              sample_onehot;
  logic [3:0]              lanes_left;
  logic                    cont_next;
  logic                    pop;

  logic [3:0]              next_ce;
  logic                    next_we;
  logic [3:0]              next_copy;
  logic [3:0]              next_load_sel;
  logic [3:0]              next_lanes;
  logic [1:0]              next_status;
  logic                    next_beat_end;

  // Decision register
  logic                    dec_valid;
  logic                    dec_result;
  logic                    dec_park;
  logic [3:0]              dec_ce;
  logic                    dec_we;
  logic [3:0]              dec_copy;
  logic [3:0]              dec_load_sel;
  logic                    dec_flag_we;
  logic                    dec_flag_value;
  logic                    dec_replay;
  logic                    dec_tile;
  logic [3:0]              dec_lanes;
  logic [1:0]              dec_status;
  logic                    dec_beat_end;
  logic                    dec_last;
  logic [7:0]              dec_addr;
  logic [127:0]            dec_data;
  logic [9:0]              dec_tag;
  logic [2:0]              dec_distance;
  logic [1:0]              dec_op;
  logic [7:0]              dec_samples;
  logic                    dec_clk;

  // Access register
  logic                    access_valid;
  logic                    access_replay;
  logic                    access_tile;
  logic [3:0]              access_lanes;
  logic [1:0]              access_status;
  logic [9:0]              access_tag;
  logic                    access_beat_end;
  logic                    access_last;
  logic [3:0]              access_load_sel;

  logic                    credit_return;
  logic [127:0]            read_select;

  // Write the buffer entries from the pins
  // The free entry at the write pointer is loaded in every cycle, so its clock
  // gate sees only registered state. lane_in_valid alone decides whether the
  // entry is kept.
  for (genvar i = 0; i < LANE_CREDITS; i++) begin : g_buffer
    logic         entry_clk;
    logic         active;
    logic         tile;
    logic [1:0]   op;
    logic [7:0]   addr;
    logic [3:0]   lanes;
    logic [7:0]   samples;
    logic [2:0]   ticket;
    logic [127:0] data;
    logic [9:0]   tag;
    logic         last;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (write_ptr[i] && !buffer_valid[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      active <= lane_in_active;
      tile <= lane_in_tile;
      op <= lane_in_op;
      addr <= lane_in_addr;
      lanes <= lane_in_lanes;
      samples <= lane_in_samples;
      ticket <= lane_in_ticket;
      data <= lane_in_data;
      tag <= lane_in_tag;
      last <= lane_in_last;
    end

    assign buffer_active[i] = active;
    assign buffer_tile[i] = tile;
    assign buffer_op[i] = op;
    assign buffer_addr[i] = addr;
    assign buffer_lanes[i] = lanes;
    assign buffer_samples[i] = samples;
    assign buffer_ticket[i] = ticket;
    assign buffer_data[i] = data;
    assign buffer_tag[i] = tag;
    assign buffer_last[i] = last;
  end

  // Track buffer occupancy
  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_valid <= '0;
      write_ptr <= LANE_CREDITS'(1);
      read_ptr <= LANE_CREDITS'(1);
      lane_in_credit <= 1'b0;
    end else begin
      if (lane_in_valid) begin
        write_ptr <= {write_ptr[LANE_CREDITS-2:0], write_ptr[LANE_CREDITS-1]};
      end
      if (pop) begin
        read_ptr <= {read_ptr[LANE_CREDITS-2:0], read_ptr[LANE_CREDITS-1]};
      end
      buffer_valid <= (buffer_valid & ~(pop ? read_ptr : '0)) | (lane_in_valid ? write_ptr : '0);
      lane_in_credit <= pop;
    end
  end

  // Read the buffer head
  always_comb begin
    head_valid = |(buffer_valid & read_ptr);
    head_active = 1'b0;
    head_tile = 1'b0;
    head_op = '0;
    head_addr = '0;
    head_lanes = '0;
    head_samples = '0;
    head_ticket = '0;
    head_data = '0;
    head_tag = '0;
    head_last = 1'b0;
    for (int i = 0; i < LANE_CREDITS; i++) begin
      head_active |= buffer_active[i] & read_ptr[i];
      head_tile |= buffer_tile[i] & read_ptr[i];
      head_op |= buffer_op[i] & {2{read_ptr[i]}};
      head_addr |= buffer_addr[i] & {8{read_ptr[i]}};
      head_lanes |= buffer_lanes[i] & {4{read_ptr[i]}};
      head_samples |= buffer_samples[i] & {8{read_ptr[i]}};
      head_ticket |= buffer_ticket[i] & {3{read_ptr[i]}};
      head_data |= buffer_data[i] & {128{read_ptr[i]}};
      head_tag |= buffer_tag[i] & {10{read_ptr[i]}};
      head_last |= buffer_last[i] & read_ptr[i];
    end
  end

  assign check_addr = head_addr;
  assign check_ticket = head_ticket;

  // Choose the candidate
  // A continuing entry keeps its source. Otherwise a woken parked lane goes
  // first, and a new lane waits while a woken lane waits. In the cycle of a
  // release that wakes a lane, only a new request lane to which the release
  // gives the head of its pixel waits. It carries the woken lane's ticket and
  // must not overtake that lane, which is selected at the next edge.
  assign head_hold = replay_block || (replay_wake && check_release && head_active && !head_tile && (head_op != OP_RESERVED));
  assign use_replay = cont_valid ? cont_replay : replay_valid;
  assign cand_present = cont_valid || replay_valid || (head_valid && !head_hold);

  assign cand_active = use_replay || head_active;
  assign cand_tile = !use_replay && head_tile;
  assign cand_op = use_replay ? replay_op : head_op;
  assign cand_addr = use_replay ? replay_addr : head_addr;
  assign cand_samples = use_replay ? replay_samples : head_samples;
  assign cand_data = use_replay ? replay_data : head_data;
  assign cand_tag = use_replay ? replay_tag : head_tag;
  assign cand_last = head_last;
  assign cand_flush = use_replay && replay_retry;

  always_comb begin
    if (cont_valid) begin
      cand_lanes = cont_lanes;
    end else if (use_replay) begin
      cand_lanes = replay_lanes;
    end else begin
      cand_lanes = head_lanes;
    end
  end

  assign flag_read_addr = cand_addr;

  // Count result credits
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return <= 1'b0;
      credit_count <= CREDIT_BITS'(RESULT_SLOTS);
      credit_ok <= 1'b1;
    end else begin
      credit_return <= lane_out_credit;
      if (take_credit && !credit_return) begin
        credit_count <= credit_count - 1'b1;
        credit_ok <= credit_count > CREDIT_BITS'(1);
      end else if (!take_credit && credit_return) begin
        credit_count <= credit_count + 1'b1;
        credit_ok <= 1'b1;
      end
    end
  end

  // Refuse parking from a flush until MBIST has run
  always_ff @(posedge clk) begin
    if (reset) begin
      flushed <= 1'b0;
      bist_seen <= 1'b0;
    end else if (bist_flush) begin
      flushed <= 1'b1;
    end else if (flushed && bist_active) begin
      bist_seen <= 1'b1;
    end else if (bist_seen && !bist_active) begin
      flushed <= 1'b0;
      bist_seen <= 1'b0;
    end
  end

  assign no_park = flushed || bist_flush;

  // Classify the candidate
  assign cand_reserved = cand_active && (cand_op == OP_RESERVED);
  assign needs_check = cand_active && !cand_tile && !use_replay && !cont_valid && !cand_reserved;
  assign perform = cand_active && !cand_reserved && !cand_flush && (!needs_check || check_oldest);
  assign park_needed = needs_check && !check_oldest && check_in_flight;
  assign park = park_needed && !queue_full && !no_park;
  assign refuse_retry = cand_flush || (park_needed && (queue_full || no_park));
  assign refuse_error = cand_reserved || (needs_check && !check_oldest && !check_in_flight);

  assign is_load = cand_op == OP_LOAD;
  assign is_store = cand_op == OP_STORE;
  assign is_store_pixel = cand_op == OP_STORE_PIXEL;

  assign expand_write = cont_expand;
  assign load_broadcast = perform && is_load && flag_uniform;
  assign load_single = perform && is_load && !flag_uniform;
  assign expand_read = perform && is_store && flag_uniform && !cont_expand;
  assign store_plain = perform && is_store && !flag_uniform && !cont_expand;

  // Pick the lowest lane and its sample
  assign lane_pick = cand_lanes & (~cand_lanes + 4'd1);
  assign lanes_left = cand_lanes & ~lane_pick;

  always_comb begin
    sample_pick = '0;
    for (int i = 0; i < 4; i++) begin
      sample_pick |= cand_samples[2*i +: 2] & {2{lane_pick[i]}};
    end
  end

  assign sample_onehot = 4'd1 << sample_pick;

  // Decide whether to proceed
  // The write of an expansion follows its read unconditionally, because its
  // data exists only in the cycle after the read. Its credit was taken with
  // the read.
  assign go = cont_expand || (cand_present && credit_ok);
  assign take_credit = go && !cont_expand;
  assign cont_next = (load_single && (lanes_left != 4'd0)) || expand_read;
  assign pop = go && !use_replay && !cont_next;
  assign replay_consume = go && use_replay && !cont_next;
  assign park_reserve = go && park;

  // Build the macro access
  always_comb begin
    next_ce = '0;
    next_we = 1'b0;
    next_copy = '0;
    next_load_sel = '0;
    if (expand_write) begin
      next_ce = sample_onehot[0] ? 4'b1111 : 4'b1110;
      next_we = 1'b1;
      next_copy = ~sample_onehot;
    end else if (load_broadcast || expand_read) begin
      next_ce = 4'b0001;
      next_load_sel = load_broadcast ? 4'b0001 : 4'b0000;
    end else if (load_single) begin
      next_ce = sample_onehot;
      next_load_sel = sample_onehot;
    end else if (store_plain) begin
      next_ce = sample_onehot;
      next_we = 1'b1;
    end else if (perform && is_store_pixel) begin
      next_ce = 4'b0001;
      next_we = 1'b1;
    end
  end

  // Build the result entry
  always_comb begin
    if (!cand_active) begin
      next_lanes = '0;
    end else if (load_single) begin
      next_lanes = lane_pick;
    end else begin
      next_lanes = cand_lanes;
    end

    if (perform) begin
      next_status = STATUS_DONE;
    end else if (refuse_retry) begin
      next_status = STATUS_RETRY;
    end else if (refuse_error) begin
      next_status = STATUS_ERROR;
    end else begin
      next_status = STATUS_IDLE;
    end

    next_beat_end = !cont_next;
  end

  // Load the decision register
  always_ff @(posedge clk) begin
    if (reset || !go) begin
      dec_valid <= 1'b0;
      dec_result <= 1'b0;
      dec_park <= 1'b0;
      dec_ce <= '0;
      dec_we <= 1'b0;
      dec_flag_we <= 1'b0;
    end else begin
      dec_valid <= 1'b1;
      dec_result <= !expand_read;
      dec_park <= park;
      dec_ce <= next_ce;
      dec_we <= next_we;
      dec_flag_we <= (perform && is_store_pixel) || expand_read;
    end
  end

  clock_gate u_dec_gate (
    .clk       (clk),
    .enable    (go),
    .scan_en   (scan_en),
    .gated_clk (dec_clk)
  );

  always_ff @(posedge dec_clk) begin
    dec_copy <= next_copy;
    dec_load_sel <= next_load_sel;
    dec_flag_value <= is_store_pixel;
    dec_replay <= use_replay;
    dec_tile <= cand_tile;
    dec_lanes <= next_lanes;
    dec_status <= next_status;
    dec_beat_end <= next_beat_end;
    dec_last <= use_replay ? next_beat_end : cand_last;
    dec_addr <= cand_addr;
    dec_data <= cand_data;
    dec_tag <= cand_tag;
    dec_distance <= check_distance;
    dec_op <= cand_op;
    dec_samples <= cand_samples;
  end

  // Track the continuation
  always_ff @(posedge clk) begin
    if (reset) begin
      cont_valid <= 1'b0;
      cont_replay <= 1'b0;
      cont_expand <= 1'b0;
      cont_lanes <= '0;
    end else if (go) begin
      cont_valid <= cont_next;
      cont_replay <= use_replay;
      cont_expand <= expand_read;
      cont_lanes <= is_load ? lanes_left : cand_lanes;
    end
  end

  // Drive the macros, flags and queue from the decision register
  assign macro_ce = dec_ce;
  assign macro_we = dec_we;
  assign macro_addr = dec_addr;
  assign macro_wdata = dec_data;
  assign macro_copy = dec_copy;

  assign flag_write_en = dec_flag_we;
  assign flag_write_value = dec_flag_value;

  assign park_valid = dec_park;
  assign park_distance = dec_distance;
  assign park_op = dec_op;
  assign park_lanes = dec_lanes;
  assign park_samples = dec_samples;
  assign park_tag = dec_tag;

  // Follow the access through the macros
  always_ff @(posedge clk) begin
    if (reset || !dec_result) begin
      access_valid <= 1'b0;
      access_replay <= 1'b0;
      access_tile <= 1'b0;
      access_lanes <= '0;
      access_status <= '0;
      access_tag <= '0;
      access_beat_end <= 1'b0;
      access_last <= 1'b0;
      access_load_sel <= '0;
    end else begin
      access_valid <= 1'b1;
      access_replay <= dec_replay;
      access_tile <= dec_tile;
      access_lanes <= dec_lanes;
      access_status <= dec_status;
      access_tag <= dec_tag;
      access_beat_end <= dec_beat_end;
      access_last <= dec_last;
      access_load_sel <= dec_load_sel;
    end
  end

  // Select the sample read
  always_comb begin
    read_select = '0;
    for (int s = 0; s < 4; s++) begin
      read_select |= macro_rdata[128*s +: 128] & {128{access_load_sel[s]}};
    end
  end

  // Register the result entry
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_out_valid <= 1'b0;
      lane_out_replay <= 1'b0;
      lane_out_tile <= 1'b0;
      lane_out_lanes <= '0;
      lane_out_status <= '0;
      lane_out_tag <= '0;
      lane_out_beat_end <= 1'b0;
      lane_out_last <= 1'b0;
    end else begin
      lane_out_valid <= access_valid;
      lane_out_replay <= access_replay;
      lane_out_tile <= access_tile;
      lane_out_lanes <= access_lanes;
      lane_out_status <= access_status;
      lane_out_tag <= access_tag;
      lane_out_beat_end <= access_beat_end;
      lane_out_last <= access_last;
    end
  end

  always_ff @(posedge clk) begin
    lane_out_data <= read_select;
  end

  // Report an empty bank
  always_ff @(posedge clk) begin
    if (reset) begin
      bist_idle <= 1'b0;
    end else begin
      bist_idle <= (buffer_valid == '0) && !cont_valid && !dec_valid && !access_valid && !lane_out_valid && queue_empty;
    end
  end

endmodule
