// Replay queue of parked lanes

module replay_queue #(
  parameter int REPLAY_DEPTH = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // Lane parked by the decision register
  input  logic         park_reserve,
  input  logic         park_valid,
  input  logic [7:0]   park_addr,
  input  logic [2:0]   park_distance,
  input  logic [1:0]   park_op,
  input  logic [3:0]   park_lanes,
  input  logic [7:0]   park_samples,
  input  logic [127:0] park_data,
  input  logic [9:0]   park_tag,
  output logic         queue_full,
  output logic         queue_empty,

  // Release and flush
  input  logic         release_valid,
  input  logic [7:0]   release_addr,
  input  logic         flush,

  // Oldest woken lane
  output logic         replay_valid,
  output logic         replay_retry,
  output logic [7:0]   replay_addr,
  output logic [1:0]   replay_op,
  output logic [3:0]   replay_lanes,
  output logic [7:0]   replay_samples,
  output logic [127:0] replay_data,
  output logic [9:0]   replay_tag,
  output logic         replay_wake,
  output logic         replay_block,
  input  logic         replay_consume
);

  localparam int USED_BITS = $clog2(REPLAY_DEPTH + 1);

  logic [REPLAY_DEPTH-1:0] entry_valid;
  logic [REPLAY_DEPTH-1:0] entry_woken;
  logic [REPLAY_DEPTH-1:0] entry_retry;
  logic [REPLAY_DEPTH-1:0] entry_older [REPLAY_DEPTH];
  logic [REPLAY_DEPTH-1:0] select;
  logic [USED_BITS-1:0]    used;

  logic [7:0]              entry_addr [REPLAY_DEPTH];
  logic [2:0]              entry_distance [REPLAY_DEPTH];
  logic [1:0]              entry_op [REPLAY_DEPTH];
  logic [3:0]              entry_lanes [REPLAY_DEPTH];
  logic [7:0]              entry_samples [REPLAY_DEPTH];
  logic [127:0]            entry_data [REPLAY_DEPTH];
  logic [9:0]              entry_tag [REPLAY_DEPTH];

  logic [REPLAY_DEPTH-1:0] allocate;
  logic [REPLAY_DEPTH-1:0] match;
  logic [REPLAY_DEPTH-1:0] release_hit;
  logic                    park_hit;
  logic                    park_match;
  logic [REPLAY_DEPTH-1:0] free;
  logic [REPLAY_DEPTH-1:0] keep;
  logic [REPLAY_DEPTH-1:0] alloc_wake;
  logic [REPLAY_DEPTH-1:0] candidate;
  logic [REPLAY_DEPTH-1:0] oldest;
  logic [REPLAY_DEPTH-1:0] flush_parked;

  // Allocate the lowest free entry
  assign allocate = park_valid ? (~entry_valid & (entry_valid + 1'b1)) : '0;

  // Store the parked lane
  for (genvar i = 0; i < REPLAY_DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [7:0]   addr;
    logic [1:0]   op;
    logic [3:0]   lanes;
    logic [7:0]   samples;
    logic [127:0] data;
    logic [9:0]   tag;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (allocate[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      addr <= park_addr;
      op <= park_op;
      lanes <= park_lanes;
      samples <= park_samples;
      data <= park_data;
      tag <= park_tag;
    end

    assign entry_addr[i] = addr;
    assign entry_op[i] = op;
    assign entry_lanes[i] = lanes;
    assign entry_samples[i] = samples;
    assign entry_data[i] = data;
    assign entry_tag[i] = tag;
  end

  // Match the release against parked lanes and the lane being parked
  // Each entry keeps its ticket as a distance from its pixel's head, which
  // every release of the pixel decrements. A distance of 1 is the ticket
  // that the release makes the head, so no head lookup sits on this path.
  always_comb begin
    for (int i = 0; i < REPLAY_DEPTH; i++) begin
      release_hit[i] = entry_valid[i] && release_valid && (entry_addr[i] == release_addr);
      match[i] = release_hit[i] && (entry_distance[i] == 3'd1);
    end
  end

  assign park_hit = park_valid && release_valid && (park_addr == release_addr);
  assign park_match = park_hit && (park_distance == 3'd1);

  // Count down the distances
  always_ff @(posedge clk) begin
    for (int i = 0; i < REPLAY_DEPTH; i++) begin
      if (allocate[i]) begin
        entry_distance[i] <= park_distance - {2'd0, park_hit};
      end else if (release_hit[i] && entry_distance[i] != 3'd0) begin
        entry_distance[i] <= entry_distance[i] - 3'd1;
      end
    end
  end

  // Pick the oldest woken lane
  // The selection holds until the decision stage has finished the lane,
  // because a pixel load or an expansion takes it for several cycles.
  assign free = replay_consume ? select : '0;
  assign keep = entry_valid & ~free;
  assign alloc_wake = allocate & {REPLAY_DEPTH{park_match}};
  assign candidate = keep & (entry_woken | match | {REPLAY_DEPTH{flush}});

  always_comb begin
    for (int i = 0; i < REPLAY_DEPTH; i++) begin
      oldest[i] = candidate[i];
      for (int j = 0; j < REPLAY_DEPTH; j++) begin
        if (candidate[j] && entry_older[j][i]) begin
          oldest[i] = 1'b0;
        end
      end
    end
  end

  // Refuse every lane still parked at a flush
  // Woken lanes are refused too. Only the selected lane is performed, since
  // the decision stage may already be working on it.
  assign flush_parked = {REPLAY_DEPTH{flush}} & ~select;

  // Update the entry state
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      entry_woken <= '0;
      entry_retry <= '0;
      select <= '0;
    end else begin
      entry_valid <= keep | allocate;
      entry_woken <= candidate | (allocate & {REPLAY_DEPTH{park_match || flush}});
      entry_retry <= (keep & (entry_retry | flush_parked)) | (allocate & {REPLAY_DEPTH{flush}});
      // Select a lane that the release wakes while it is being written at
      // the next edge too, unless an older lane is woken. Its age bits are
      // written only at that edge, so it joins the age comparison later.
      if (select == '0 || replay_consume) begin
        select <= oldest | (alloc_wake & {REPLAY_DEPTH{candidate == '0}});
      end
    end
  end

  // Age the entries
  // entry_older[i][j] is set when entry i was parked before entry j.
  always_ff @(posedge clk) begin
    for (int i = 0; i < REPLAY_DEPTH; i++) begin
      for (int j = 0; j < REPLAY_DEPTH; j++) begin
        if (reset || i == j) begin
          entry_older[i][j] <= 1'b0;
        end else if (allocate[j]) begin
          entry_older[i][j] <= 1'b1;
        end else if (allocate[i]) begin
          entry_older[i][j] <= 1'b0;
        end
      end
    end
  end

  // Count used and reserved entries
  // A parking lane reserves its entry at the decision edge and is written
  // one cycle later, so the count runs one entry ahead of the valid bits.
  // A decision either parks a new lane or finishes a replay, never both.
  always_ff @(posedge clk) begin
    if (reset) begin
      used <= '0;
      queue_full <= 1'b0;
    end else begin
      if (park_reserve) begin
        used <= used + 1'b1;
      end else if (replay_consume) begin
        used <= used - 1'b1;
      end
      queue_full <= (park_reserve && used == USED_BITS'(REPLAY_DEPTH - 1)) || (!replay_consume && queue_full);
    end
  end

  assign queue_empty = used == '0;

  // Read the selected entry
  always_comb begin
    replay_retry = 1'b0;
    replay_addr = '0;
    replay_op = '0;
    replay_lanes = '0;
    replay_samples = '0;
    replay_data = '0;
    replay_tag = '0;
    for (int i = 0; i < REPLAY_DEPTH; i++) begin
      replay_retry |= entry_retry[i] & select[i];
      replay_addr |= entry_addr[i] & {8{select[i]}};
      replay_op |= entry_op[i] & {2{select[i]}};
      replay_lanes |= entry_lanes[i] & {4{select[i]}};
      replay_samples |= entry_samples[i] & {8{select[i]}};
      replay_data |= entry_data[i] & {128{select[i]}};
      replay_tag |= entry_tag[i] & {10{select[i]}};
    end
  end

  assign replay_valid = select != '0;

  // Report a release that wakes a lane, and a woken lane that waits
  assign replay_wake = (|match) || park_match;
  assign replay_block = |entry_woken;

endmodule
