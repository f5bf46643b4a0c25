// Caldera-LSU top-level testbench
`timescale 1ns/1ps

module caldera_lsu_tb;
  import lsu_ref_pkg::*;

  localparam real RESET_MIN_NS = 40.0;

  // Outputs may keep their values until the third edge after a reset pin falls.
  localparam int RESET_EDGES = 3;

  localparam int GEN_NONE = 0;
  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_STREAM = 2;
  localparam int GEN_RANDOM = 3;

  localparam int REG_ID = 8'h00;
  localparam int REG_RING_STATUS = 8'h01;
  localparam int REG_MBIST_CTRL = 8'h08;
  localparam int REG_MBIST_FAIL_LO = 8'h09;
  localparam int REG_MBIST_FAIL_HI = 8'h0A;
  localparam int REG_MBIST_CYCLES = 8'h0B;
  localparam int REG_ORDER_ERROR = 8'h0C;

  localparam int RING_READ = 0;
  localparam int RING_WRITE = 1;
  localparam int RING_RESPONSE = 2;
  localparam int RING_RESERVED = 3;

  // A flit on ring_in at one edge is taken by the next node two edges later.
  localparam int RING_FORWARD = 2;

  // The ring node takes flits from this edge after ring_rst_n rises.
  localparam int RING_FIRST_EDGE = 3;

  // Window of the start written around the end of a March, in cycles of clk
  localparam int END_SWEEP_BEFORE = 4;
  localparam int END_SWEEP_AFTER = 4;

  // MBIST_CYCLES limit, and the cycles allowed for the drain of a block with nothing in the banks
  localparam int MARCH_CYCLES_MAX = 2999;
  localparam int IDLE_DRAIN_CYCLES = 100;

  // Cycle of the March, counted from the ports closing, at which a waiting issue's pixel is released
  localparam int MARCH_RELEASE_AT = 1200;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;

  logic req_valid = 1'b0;
  logic req_ready;
  logic [511:0] req_data = '0;
  logic [9:0] req_tag = '0;
  logic [1:0] req_op = '0;
  logic [3:0] req_lane_en = '0;
  logic [4:0] req_x = '0;
  logic [4:0] req_y = '0;
  logic [1:0] req_shape = '0;
  logic [7:0] req_sample = '0;
  logic [11:0] req_ticket = '0;

  logic ret_valid;
  logic [511:0] ret_data;
  logic [9:0] ret_tag;
  logic [7:0] ret_status;

  logic rast_issue_valid = 1'b0;
  logic rast_issue_ready;
  logic [7:0] rast_issue_quad = '0;
  logic [3:0] rast_issue_cover = '0;
  logic rast_ticket_valid;
  logic [11:0] rast_ticket;
  logic rast_release_valid = 1'b0;
  logic [7:0] rast_release_quad = '0;
  logic [3:0] rast_release_cover = '0;

  logic tile_cmd_valid = 1'b0;
  logic tile_cmd_ready;
  logic tile_cmd_write = 1'b0;
  logic [10:0] tile_cmd_index = '0;
  logic [255:0] tile_cmd_data = '0;
  logic tile_rsp_valid;
  logic tile_rsp_ready = 1'b1;
  logic [255:0] tile_rsp_data;

  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;

  caldera_lsu dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .req_tag(req_tag),
    .req_op(req_op),
    .req_lane_en(req_lane_en),
    .req_x(req_x),
    .req_y(req_y),
    .req_shape(req_shape),
    .req_sample(req_sample),
    .req_ticket(req_ticket),
    .ret_valid(ret_valid),
    .ret_data(ret_data),
    .ret_tag(ret_tag),
    .ret_status(ret_status),
    .rast_issue_valid(rast_issue_valid),
    .rast_issue_ready(rast_issue_ready),
    .rast_issue_quad(rast_issue_quad),
    .rast_issue_cover(rast_issue_cover),
    .rast_ticket_valid(rast_ticket_valid),
    .rast_ticket(rast_ticket),
    .rast_release_valid(rast_release_valid),
    .rast_release_quad(rast_release_quad),
    .rast_release_cover(rast_release_cover),
    .tile_cmd_valid(tile_cmd_valid),
    .tile_cmd_ready(tile_cmd_ready),
    .tile_cmd_write(tile_cmd_write),
    .tile_cmd_index(tile_cmd_index),
    .tile_cmd_data(tile_cmd_data),
    .tile_rsp_valid(tile_rsp_valid),
    .tile_rsp_ready(tile_rsp_ready),
    .tile_rsp_data(tile_rsp_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in('0),
    .scan_out()
  );

  class release_item;
    int quad;
    bit [3:0] covered;
    longint not_before;
    longint at_edge;
    bit sent;
  endclass

  class tile_item;
    bit write;
    int index;
    bit [255:0] data;
    longint not_before;
    longint at_edge;
    bit accepted;
  endclass

  // Transfers on offer, kept in an object because the simulator folded them as constants when they were module variables
  class port_offers;
    lsu_request req;
    issue_record issue;
    release_item release_entry;
    tile_item tile;
  endclass

  // Run settings
  real period_ns = 1.0;
  real ring_period_ns = 5.0;
  real ring_phase_ns;
  int seed = 1;
  string test_name = "workload";
  int min_checks = 100;
  bit trace = 1'b0;
  real watchdog_ns = 30000.0;

  lsu_ref_model model;
  lsu_random rng;

  longint cycle = 0;
  longint ring_cycle = 0;

  // Agents
  lsu_request req_queue[$];
  issue_record issue_queue[$];
  release_item release_queue[$];
  tile_item tile_queue[$];
  port_offers offers = new();
  int tile_ready_percent = 100;
  bit tag_pending [1024];
  int next_tag = 1;
  int generator = GEN_NONE;

  // Core-side observation
  bit [2:0] ready_after_edge;
  bit [2:0] ready_seen;
  int core_low = 1;
  int core_age = 0;
  bit core_reset_acted = 0;
  int core_resets = 0;
  bit tile_rsp_held = 1'b0;
  bit [255:0] tile_rsp_last;
  bit [255:0] last_tile_response;
  bit [255:0] tile_response_log[$];
  int tile_responses = 0;
  longint req_accepts = 0;
  longint tile_accepts = 0;
  int tile_full_cycles = 0;
  longint last_req_accept_edge = 0;
  longint last_release_edge = 0;
  longint core_reset_release_edge = 0;
  longint accept_edges[$];
  longint return_edges[$];
  bit port_watch = 1'b1;
  int req_wait = 0;
  int tile_wait = 0;

  // Ring master
  bit [15:0] ring_tx_queue[$];
  bit [15:0] ring_rx_data[$];
  longint ring_rx_edge[$];
  longint ring_last_tx_edge = 0;
  int ring_tx_sent = 0;
  int ring_resets = 0;
  int ring_low = 1;
  int ring_age = 0;
  bit ring_busy = 1'b0;
  real ring_rise_ns = 0.0;
  longint mbist_close_delay;
  longint mbist_open_delay;

  function automatic void note(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  // Read plusargs
  function automatic void read_settings();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    ring_phase_ns = 1.31 + 0.37 * (seed % 5);
    trace = $test$plusargs("trace");
    // Allow for the end sweep
    if (test_name == "mbist")
      watchdog_ns = 60000.0;
  endfunction

  // Clocks

  task automatic core_clock();
    real half;
    half = period_ns / 2.0;
    #(half);
    forever begin
      clk = 1'b1;
      cycle++;
      #(0.005);
      sample_core_after_edge();
      #(0.1 * period_ns - 0.005);
      drive_core();
      #(half - 0.1 * period_ns);
      clk = 1'b0;
      #(half - 0.02);
      sample_core_before_edge();
      #(0.02);
    end
  endtask

  task automatic ring_clock();
    real half;
    half = ring_period_ns / 2.0;
    #(ring_phase_ns);
    forever begin
      ring_clk = 1'b1;
      ring_cycle++;
      #(0.5);
      drive_ring();
      #(half - 0.5);
      ring_clk = 1'b0;
      #(half - 0.02);
      // Hold the low phase when a run has moved the next rise, to queue a ring write at a chosen cycle of clk
      if (ring_rise_ns - 0.02 > $realtime)
        #(ring_rise_ns - 0.02 - $realtime);
      sample_ring_before_edge();
      #(0.02);
    end
  endtask

  // Core port drivers

  function automatic void drive_request(lsu_request request);
    req_valid = 1'b1;
    req_tag = 10'(request.tag);
    req_op = 2'(request.op);
    req_shape = 2'(request.shape);
    req_lane_en = request.lane_en;
    req_x = 5'(request.x);
    req_y = 5'(request.y);
    for (int i = 0; i < 4; i++) begin
      req_data[128*i +: 128] = request.data[i];
      req_sample[2*i +: 2] = request.sample[i];
      req_ticket[3*i +: 3] = request.ticket[i];
    end
  endfunction

  function automatic void drive_core();
    if (generator != GEN_NONE && rst_n && core_age > 2)
      generate_traffic();

    if (offers.req == null && rst_n && req_queue.size() != 0)
      if (req_queue[0].not_before <= cycle)
        offers.req = req_queue.pop_front();
    if (offers.req != null)
      drive_request(offers.req);
    else
      req_valid = 1'b0;

    if (offers.issue == null && rst_n && issue_queue.size() != 0)
      if (issue_queue[0].not_before <= cycle)
        offers.issue = issue_queue.pop_front();
    if (offers.issue != null) begin
      rast_issue_valid = 1'b1;
      rast_issue_quad = 8'(offers.issue.quad);
      rast_issue_cover = offers.issue.covered;
    end
    else
      rast_issue_valid = 1'b0;

    offers.release_entry = null;
    if (release_queue.size() != 0)
      if (release_queue[0].not_before <= cycle)
        offers.release_entry = release_queue.pop_front();
    if (offers.release_entry != null) begin
      rast_release_valid = 1'b1;
      rast_release_quad = 8'(offers.release_entry.quad);
      rast_release_cover = offers.release_entry.covered;
    end
    else
      rast_release_valid = 1'b0;

    if (offers.tile == null && rst_n && tile_queue.size() != 0)
      if (tile_queue[0].not_before <= cycle)
        offers.tile = tile_queue.pop_front();
    if (offers.tile != null) begin
      tile_cmd_valid = 1'b1;
      tile_cmd_write = offers.tile.write;
      tile_cmd_index = 11'(offers.tile.index);
      tile_cmd_data = offers.tile.data;
    end
    else
      tile_cmd_valid = 1'b0;

    if (!tile_rsp_held)
      tile_rsp_ready = rng.below(100) < tile_ready_percent;
    else
      tile_rsp_ready = rng.below(100) < tile_ready_percent || rng.chance(10);
  endfunction

  function automatic void drop_core_agents();
    foreach (req_queue[k])
      tag_pending[req_queue[k].tag] = 0;
    if (offers.req != null)
      tag_pending[offers.req.tag] = 0;
    req_queue.delete();
    offers.req = null;
    issue_queue.delete();
    offers.issue = null;
    tile_queue.delete();
    offers.tile = null;
    generator = GEN_NONE;
    req_valid = 1'b0;
    rast_issue_valid = 1'b0;
    tile_cmd_valid = 1'b0;
    next_tag = (next_tag + 512) % 1024;
  endfunction

  // Core port monitors

  function automatic void sample_core_after_edge();
    ready_after_edge = {req_ready, tile_cmd_ready, rast_issue_ready};
  endfunction

  function automatic void sample_core_before_edge();
    longint at_edge;
    bit [2:0] ready_now;
    bit live;
    at_edge = cycle + 1;
    model.now = at_edge;
    ready_now = {req_ready, tile_cmd_ready, rast_issue_ready};

    // Check that ready outputs change only at clock edges
    if (cycle > 2)
      model.expect_true(ready_now == ready_after_edge,
                        $sformatf("ready outputs changed between edges: %b after the edge, %b before the next", ready_after_edge, ready_now));

    if (rst_n) begin
      core_age++;
      core_low = 0;
    end
    else begin
      core_age = 0;
      core_low++;
    end

    // Check outputs held in reset and during synchronization
    if (core_low > RESET_EDGES || (rst_n && core_age <= 2))
      model.expect_true(ready_now == 0, $sformatf("ready outputs %b during core reset", ready_now));
    if (core_low > RESET_EDGES || (rst_n && core_age <= 2))
      model.expect_true(!ret_valid && !rast_ticket_valid && !tile_rsp_valid,
                        $sformatf("valid outputs during core reset (ret %b ticket %b tile %b)", ret_valid, rast_ticket_valid, tile_rsp_valid));
    if (rst_n && core_age <= 9) begin
      ready_seen |= ready_now;
      if (core_age == 9)
        model.expect_true(ready_seen == 3'b111, $sformatf("ready outputs %b did not all rise within 8 cycles of the reset release", ready_seen));
    end
    else if (!rst_n)
      ready_seen = 0;

    // Check that no command is taken while eight reads are counted
    if (core_low == 0 && model.tile_reads.size() >= 8) begin
      tile_full_cycles++;
      model.expect_true(!tile_cmd_ready, $sformatf("tile_cmd_ready is 1 while %0d reads are counted", model.tile_reads.size()));
    end

    // Judge no output before the first reset has acted, since a netlist starts from random state
    if (core_low > RESET_EDGES)
      core_reset_acted = 1;
    live = core_reset_acted && core_low <= RESET_EDGES;
    if (live) begin
      if (trace && ret_valid)
        note($sformatf("return tag %0d status %b", ret_tag, ret_status));
      if (trace && rast_ticket_valid)
        note($sformatf("tickets %o", rast_ticket));
      if (trace && rast_release_valid)
        note($sformatf("release quad %0d cover %b", rast_release_quad, rast_release_cover));
      if (trace && rast_issue_valid)
        note($sformatf("issue quad %0d cover %b ready %b", rast_issue_quad, rast_issue_cover, rast_issue_ready));
      if (trace && req_valid && req_ready && offers.req != null)
        note($sformatf("accept %s tickets %o", offers.req.describe(), req_ticket));
      if (ret_valid) begin
        model.on_return(at_edge, int'(ret_tag), ret_status, ret_data);
        return_edges.push_back(at_edge);
      end

      if (rast_release_valid && offers.release_entry != null) begin
        offers.release_entry.at_edge = at_edge;
        offers.release_entry.sent = 1;
        last_release_edge = at_edge;
        if (rst_n && core_age > 2)
          model.on_release(offers.release_entry.quad, offers.release_entry.covered);
      end

      if (rast_ticket_valid)
        model.on_ticket(at_edge, rast_ticket);

      if (rast_issue_valid && rast_issue_ready && offers.issue != null) begin
        model.issue_accepted(offers.issue, at_edge);
        offers.issue = null;
      end

      if (tile_rsp_held)
        model.expect_true(tile_rsp_valid && tile_rsp_data == tile_rsp_last, "tile response changed or withdrawn before it was taken");
      tile_rsp_held = 1'b0;
      if (tile_rsp_valid && tile_rsp_ready) begin
        model.on_tile_response(tile_rsp_data);
        last_tile_response = tile_rsp_data;
        tile_response_log.push_back(tile_rsp_data);
        tile_responses++;
      end
      else if (tile_rsp_valid && rst_n) begin
        tile_rsp_held = 1'b1;
        tile_rsp_last = tile_rsp_data;
      end

      if (tile_cmd_valid && tile_cmd_ready && offers.tile != null) begin
        model.expect_true(model.tile_reads.size() < 8, $sformatf("tile command accepted while %0d reads were counted", model.tile_reads.size()));
        model.tile_command(offers.tile.write, offers.tile.index, offers.tile.data);
        offers.tile.at_edge = at_edge;
        offers.tile.accepted = 1;
        offers.tile = null;
        tile_accepts++;
      end

      if (req_valid && req_ready && offers.req != null) begin
        model.accept_request(offers.req, at_edge);
        tag_pending[offers.req.tag] = 0;
        offers.req = null;
        req_accepts++;
        last_req_accept_edge = at_edge;
        accept_edges.push_back(at_edge);
      end
    end

    // Check that an offered transfer is not held off for long
    if (port_watch && rst_n && core_age > 10 && !model.mbist_window) begin
      req_wait = (req_valid && !req_ready) ? req_wait + 1 : 0;
      tile_wait = (tile_cmd_valid && !tile_cmd_ready && !tile_rsp_valid) ? tile_wait + 1 : 0;
      if (req_wait == 300)
        model.fail("request held off for 300 cycles");
      if (tile_wait == 300)
        model.fail("tile command held off for 300 cycles");
    end
    else begin
      req_wait = 0;
      tile_wait = 0;
    end

    if (core_low == RESET_EDGES + 1) begin
      core_resets++;
      model.core_reset();
      drop_core_agents();
      tile_rsp_held = 1'b0;
    end
  endfunction

  // Ring driver and monitor

  function automatic void drive_ring();
    if (ring_tx_queue.size() != 0) begin
      ring_in_valid = 1'b1;
      ring_in_data = ring_tx_queue.pop_front();
    end
    else
      ring_in_valid = 1'b0;
  endfunction

  function automatic void sample_ring_before_edge();
    longint at_edge;
    at_edge = ring_cycle + 1;
    if (ring_rst_n) begin
      ring_low = 0;
      ring_age++;
    end
    else begin
      ring_low++;
      ring_age = 0;
    end
    if (ring_low > RESET_EDGES)
      model.expect_true(!ring_out_valid, "ring_out_valid during ring reset");
    else begin
      if (ring_in_valid && ring_rst_n) begin
        ring_tx_sent++;
        ring_last_tx_edge = at_edge;
      end
      if (ring_out_valid) begin
        ring_rx_data.push_back(ring_out_data);
        ring_rx_edge.push_back(at_edge);
      end
    end
    if (ring_low == 1) begin
      ring_resets++;
      ring_tx_queue.delete();
      ring_in_valid = 1'b0;
    end
    if (ring_low == RESET_EDGES + 1) begin
      ring_rx_data.delete();
      ring_rx_edge.delete();
    end
  endfunction

  task automatic ring_wait_sent(int target, int resets_before);
    int waited;
    waited = 0;
    while (ring_tx_sent < target && ring_resets == resets_before && waited < 200) begin
      @(posedge ring_clk);
      waited++;
    end
  endtask

  // Perform one access as the ring master; ok is 0 when a ring reset lost it.
  task automatic ring_access(int kind, int address, bit [15:0] write_data, output bit [15:0] read_data, output bit ok);
    int resets_before;
    longint data_edge;
    longint header_edge;
    while (ring_busy)
      @(posedge ring_clk);
    ring_busy = 1'b1;
    ok = 1'b0;
    read_data = 0;
    while (!ring_rst_n || ring_age < 4)
      @(posedge ring_clk);
    if (ring_rx_data.size() != 0) begin
      model.fail($sformatf("unexpected ring flit %h", ring_rx_data[0]));
      ring_rx_data.delete();
      ring_rx_edge.delete();
    end
    resets_before = ring_resets;
    ring_tx_queue.push_back({2'(kind), 6'd0, 8'(address)});
    ring_tx_queue.push_back(write_data);
    ring_wait_sent(ring_tx_sent + 2, resets_before);
    data_edge = ring_last_tx_edge;
    while (ring_rx_data.size() < 2 && ring_resets == resets_before && ring_cycle < data_edge + 70)
      @(posedge ring_clk);
    if (ring_resets != resets_before) begin
      ring_busy = 1'b0;
      return;
    end
    if (ring_rx_data.size() < 2) begin
      model.fail($sformatf("no ring response to %s of address %h", kind == RING_READ ? "read" : "write", address));
      ring_rx_data.delete();
      ring_rx_edge.delete();
      ring_busy = 1'b0;
      return;
    end
    header_edge = ring_rx_edge[0];
    model.expect_true(ring_rx_data[0] == {2'b10, 6'd0, 8'(address)},
                      $sformatf("ring response header %h for address %h", ring_rx_data[0], address));
    model.expect_true(ring_rx_edge[1] == header_edge + 1, "ring response data flit not in the cycle after its header");
    model.expect_true(header_edge - data_edge <= 65, $sformatf("ring response after %0d ring cycles", header_edge - data_edge));
    if (kind == RING_WRITE)
      model.expect_true(ring_rx_data[1] == 0, $sformatf("ring write response data %h", ring_rx_data[1]));
    read_data = ring_rx_data[1];
    void'(ring_rx_data.pop_front());
    void'(ring_rx_data.pop_front());
    void'(ring_rx_edge.pop_front());
    void'(ring_rx_edge.pop_front());
    ok = 1'b1;
    ring_busy = 1'b0;
  endtask

  task automatic ring_read(int address, output bit [15:0] value);
    bit ok;
    for (int attempt = 0; attempt < 4; attempt++) begin
      ring_access(RING_READ, address, 16'h0, value, ok);
      if (ok)
        return;
    end
    model.fail($sformatf("ring read of %h lost four times", address));
  endtask

  task automatic ring_write(int address, bit [15:0] value);
    bit ok;
    bit [15:0] unused;
    for (int attempt = 0; attempt < 4; attempt++) begin
      ring_access(RING_WRITE, address, value, unused, ok);
      if (ok)
        return;
    end
    model.fail($sformatf("ring write of %h lost four times", address));
  endtask

  task automatic ring_expect(int address, bit [15:0] expected, string what);
    bit [15:0] value;
    ring_read(address, value);
    model.expect_true(value == expected, $sformatf("%s: register %h read %h, expected %h", what, address, value, expected));
  endtask

  // Send a packet for another node and check that it passes unchanged but for hops.
  task automatic ring_forward(bit [15:0] header, bit [15:0] payload);
    bit [15:0] expected;
    int resets_before;
    longint header_edge;
    while (ring_busy)
      @(posedge ring_clk);
    ring_busy = 1'b1;
    expected = header;
    if (header[15:14] < 2)
      expected[13:8] = header[13:8] - 1;
    resets_before = ring_resets;
    ring_tx_queue.push_back(header);
    ring_tx_queue.push_back(payload);
    ring_wait_sent(ring_tx_sent + 1, resets_before);
    header_edge = ring_last_tx_edge;
    repeat (RING_FORWARD + 4)
      @(posedge ring_clk);
    model.expect_true(ring_rx_data.size() == 2, $sformatf("packet %h forwarded as %0d flits", header, ring_rx_data.size()));
    if (ring_rx_data.size() == 2) begin
      model.expect_true(ring_rx_data[0] == expected && ring_rx_data[1] == payload,
                        $sformatf("packet %h %h forwarded as %h %h", header, payload, ring_rx_data[0], ring_rx_data[1]));
      model.expect_true(ring_rx_edge[0] == header_edge + RING_FORWARD && ring_rx_edge[1] == header_edge + RING_FORWARD + 1,
                        $sformatf("packet %h forwarded %0d cycles later, %0d expected", header, ring_rx_edge[0] - header_edge, RING_FORWARD));
    end
    ring_rx_data.delete();
    ring_rx_edge.delete();
    ring_busy = 1'b0;
  endtask

  // Stimulus helpers

  function automatic int allocate_tag();
    for (int attempt = 0; attempt < 1024; attempt++) begin
      int tag;
      tag = next_tag;
      next_tag = (next_tag + 1) % 1024;
      if (!tag_pending[tag] && !model.outstanding.exists(tag)) begin
        tag_pending[tag] = 1;
        return tag;
      end
    end
    model.fail("no free tag");
    return 0;
  endfunction

  // Build a request whose lanes carry the oldest ticket of their pixels.
  function automatic lsu_request make_request(int op, int shape, int x, int y, bit [3:0] lane_en);
    lsu_request request;
    request = new();
    request.tag = allocate_tag();
    request.op = op;
    request.shape = shape;
    request.x = x;
    request.y = y;
    request.lane_en = lane_en;
    request.locate();
    for (int i = 0; i < 4; i++) begin
      request.sample[i] = 2'(rng.below(4));
      request.data[i] = rng.word();
      request.ticket[i] = model.head[request.pixel[i]];
    end
    return request;
  endfunction

  function automatic int quad_of(int pixel);
    return 16 * (pixel / 64) + (pixel % 32) / 2;
  endfunction

  function automatic int position_of(int pixel);
    return pixel % 2 + 2 * ((pixel / 32) % 2);
  endfunction

  function automatic lsu_request quad_request(int op, int quad, bit [3:0] lane_en);
    return make_request(op, SHAPE_QUAD, 2 * (quad % 16), 2 * (quad / 16), lane_en);
  endfunction

  function automatic void send(lsu_request request);
    req_queue.push_back(request);
  endfunction

  task automatic wait_request(lsu_request request, int limit = 400);
    int waited;
    waited = 0;
    while (!request.finished && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!request.finished)
      model.fail($sformatf("%s did not complete within %0d cycles", request.describe(), limit));
  endtask

  task automatic run_request(lsu_request request, int limit = 400);
    send(request);
    wait_request(request, limit);
  endtask

  function automatic issue_record queue_issue(int quad, bit [3:0] covered, longint not_before = 0);
    issue_record record;
    record = new();
    record.quad = quad;
    record.covered = covered;
    record.not_before = int'(not_before);
    record.ticketed = 0;
    issue_queue.push_back(record);
    return record;
  endfunction

  task automatic wait_ticket(issue_record record, int limit = 400);
    int waited;
    waited = 0;
    while (!record.ticketed && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!record.ticketed)
      model.fail($sformatf("issue of quad %0d got no ticket within %0d cycles", record.quad, limit));
  endtask

  // Offer fully covered issues back to back and check that one is accepted every cycle.
  task automatic issue_rate(int total, ref issue_record records[$]);
    longint span;
    for (int q = 0; q < total; q++)
      records.push_back(queue_issue(workload_quad(q), 4'b1111));
    wait_ticket(records[total - 1], 4 * total + 100);
    span = records[total - 1].accept_cycle - records[0].accept_cycle;
    note($sformatf("%0d issues accepted over %0d cycles", total, span + 1));
    model.expect_true(span == total - 1, $sformatf("%0d fully covered issues took %0d cycles to accept, one a cycle required", total, span + 1));
  endtask

  task automatic issue_quads(int first, int total, bit [3:0] covered);
    issue_record last;
    for (int q = first; q < first + total; q++)
      last = queue_issue(q % 256, covered);
    wait_ticket(last, 4 * total + 100);
  endtask

  function automatic release_item queue_release(int quad, bit [3:0] covered, longint not_before = 0);
    release_item item;
    item = new();
    item.quad = quad;
    item.covered = covered;
    item.not_before = not_before;
    item.sent = 0;
    release_queue.push_back(item);
    return item;
  endfunction

  function automatic tile_item queue_tile(bit write, int index, bit [255:0] data, longint not_before = 0);
    tile_item item;
    item = new();
    item.write = write;
    item.index = index;
    item.data = data;
    item.not_before = not_before;
    item.accepted = 0;
    tile_queue.push_back(item);
    return item;
  endfunction

  function automatic int tile_index(int x, int y, int sample);
    return ((y & 31) << 6) | (((x >> 1) & 15) << 2) | (sample & 3);
  endfunction

  task automatic wait_cycles(int total);
    repeat (total)
      @(posedge clk);
  endtask

  function automatic bit agents_idle();
    return req_queue.size() == 0 && offers.req == null && issue_queue.size() == 0 && offers.issue == null &&
           release_queue.size() == 0 && tile_queue.size() == 0 && offers.tile == null;
  endfunction

  task automatic wait_quiet(int limit, string what);
    int waited;
    waited = 0;
    while (!(agents_idle() && model.quiet()) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!(agents_idle() && model.quiet())) begin
      model.fail($sformatf("%s: traffic did not drain within %0d cycles", what, limit));
      model.report_outstanding();
    end
  endtask

  // Load every sample of a pixel with one PIXEL request.
  function automatic lsu_request pixel_load(int x, int y);
    lsu_request request;
    request = make_request(OP_LOAD, SHAPE_PIXEL, x, y, 4'b1111);
    for (int i = 0; i < 4; i++)
      request.sample[i] = 2'(i);
    return request;
  endfunction

  // Store every sample of a pixel with one PIXEL request.
  function automatic lsu_request pixel_store(int x, int y);
    lsu_request request;
    request = make_request(OP_STORE, SHAPE_PIXEL, x, y, 4'b1111);
    for (int i = 0; i < 4; i++)
      request.sample[i] = 2'(i);
    return request;
  endfunction

  function automatic bit pixel_busy(int pixel);
    foreach (model.outstanding[tag]) begin
      lsu_request other;
      other = model.outstanding[tag];
      for (int i = 0; i < 4; i++)
        if (other.lane_en[i] && other.pixel[i] == pixel)
          return 1;
    end
    foreach (req_queue[k])
      for (int i = 0; i < 4; i++)
        if (req_queue[k].lane_en[i] && req_queue[k].pixel[i] == pixel)
          return 1;
    if (offers.req != null)
      for (int i = 0; i < 4; i++)
        if (offers.req.lane_en[i] && offers.req.pixel[i] == pixel)
          return 1;
    return 0;
  endfunction

  function automatic bit request_free(lsu_request request);
    for (int i = 0; i < 4; i++)
      if (request.lane_en[i] && pixel_busy(request.pixel[i]))
        return 0;
    return 1;
  endfunction

  // Prefer samples that the model knows, so that loads are compared.
  function automatic void pick_known_samples(lsu_request request);
    for (int i = 0; i < 4; i++) begin
      int p;
      p = request.pixel[i];
      for (int k = 0; k < 4; k++) begin
        int s;
        s = (int'(request.sample[i]) + k) % 4;
        if (model.known[p][s]) begin
          request.sample[i] = 2'(s);
          break;
        end
      end
    end
  endfunction

  // Traffic generators

  // Sustained workload, in blocks of conflict-free fragments followed by expanding ones
  localparam int WORKLOAD_FRAGMENTS = 20480;
  localparam int WORKLOAD_BLOCK = 2048;
  localparam int WORKLOAD_EXPANDING = 512;
  localparam int WORKLOAD_PRELOAD = 256;
  localparam int WORKLOAD_LEAD = 256;

  int workload_total;
  int workload_sent;
  int workload_issued;
  int workload_unaligned;
  issue_record workload_fragments[$];
  issue_record workload_owners[$];
  lsu_request workload_owner_requests[$];
  issue_record workload_issue_log[$];
  release_item workload_release_log[$];
  lsu_request workload_requests[$];
  int stream_first_quad;
  int stream_quads;
  int stream_sent;
  int stream_limit;
  int stream_expand_every;
  int stream_expand_next;
  int stream_wake_every;
  int stream_wake_next;
  int stream_load_percent = 50;
  int stream_store_op = OP_STORE;
  int stream_park_every;
  int stream_park_first;
  int stream_park_quads;
  int stream_park_next;
  longint stream_latency_max;
  bit stream_tile;
  bit stream_issue;
  int stream_issue_next;
  int random_region_quads = 192;
  int random_sent;
  int release_sweep = 0;
  int random_limit;
  bit random_release_only;
  int reissue_pixel[$];
  lsu_request reissue_source[$];
  int reissue_lane[$];
  lsu_request random_requests[$];

  function automatic void generate_traffic();
    case (generator)
      GEN_WORKLOAD: generate_workload();
      GEN_STREAM: generate_stream();
      GEN_RANDOM: generate_random();
      default: ;
    endcase
  endfunction

  // Walk the quads with a stride, so that neighbours of a quad are far apart in the order
  function automatic int workload_quad(int fragment);
    return (fragment * 37) % 256;
  endfunction

  function automatic bit workload_expanding(int fragment);
    return fragment % WORKLOAD_BLOCK >= WORKLOAD_BLOCK - WORKLOAD_EXPANDING;
  endfunction

  // Check whether a request still holds a ticket of the fragment
  function automatic bit fragment_busy(issue_record fragment);
    for (int position = 0; position < 4; position++)
      if (ticket_busy(quad_pixel(fragment.quad, position), fragment.tickets[3*position +: 3]))
        return 1;
    return 0;
  endfunction

  // Build the request of one fragment, or return null while one of its pixels is not ready
  function automatic lsu_request workload_request(issue_record fragment, int index);
    lsu_request request;
    int op;
    int dx;
    int dy;
    bit uniform_seen;

    // Pick the operation and the alignment
    dx = 0;
    dy = 0;
    if (index < WORKLOAD_PRELOAD)
      op = OP_STORE;
    else begin
      case (rng.below(10))
        0, 1, 2, 3, 4: op = OP_LOAD;
        5, 6, 7, 8: op = OP_STORE;
        default: op = OP_STORE_PIXEL;
      endcase
      if (rng.chance(30)) begin
        dx = rng.chance(60) ? 1 : 0;
        dy = (dx == 0 || rng.chance(40)) ? 1 : 0;
      end
    end

    // Give every lane the oldest ticket of its pixel, and fall back to the aligned quad when a neighbour is not ready
    for (int attempt = 0; attempt < 2; attempt++) begin
      bit ready;
      request = make_request(op, SHAPE_QUAD, 2 * (fragment.quad % 16) + dx, 2 * (fragment.quad / 16) + dy, 4'b1111);
      ready = 1;
      for (int i = 0; i < 4; i++) begin
        int p;
        p = request.pixel[i];
        if (quad_of(p) == fragment.quad)
          request.ticket[i] = fragment.tickets[3*position_of(p) +: 3];
        if (model.count[p] == 0 || request.ticket[i] != model.head[p] || release_pending(p) || pixel_busy(p))
          ready = 0;
      end
      if (ready)
        break;
      tag_pending[request.tag] = 0;
      request = null;
      if (dx == 0 && dy == 0)
        return null;
      dx = 0;
      dy = 0;
    end
    if (dx != 0 || dy != 0)
      workload_unaligned++;

    // Keep expansions out of the conflict-free part of a block
    uniform_seen = 0;
    for (int i = 0; i < 4; i++)
      if (model.uniform[request.pixel[i]])
        uniform_seen = 1;
    if (request.op == OP_STORE && uniform_seen && !workload_expanding(index))
      request.op = OP_LOAD;
    if (request.op == OP_LOAD)
      pick_known_samples(request);
    return request;
  endfunction

  // Issue fragments ahead of the shader, send one request a fragment, and release each fragment once it is free
  function automatic void generate_workload();
    issue_record fragment;
    lsu_request request;

    // Release the oldest finished fragment that no request holds
    if (release_queue.size() == 0)
      for (int k = 0; k < workload_owners.size() && k < 16; k++)
        if (workload_owner_requests[k].finished && !fragment_busy(workload_owners[k])) begin
          workload_release_log.push_back(queue_release(workload_owners[k].quad, 4'b1111));
          workload_owners.delete(k);
          workload_owner_requests.delete(k);
          break;
        end

    // Issue the next fragment
    if (issue_queue.size() == 0 && offers.issue == null && workload_issued < workload_total &&
        workload_issued < workload_sent + WORKLOAD_LEAD) begin
      fragment = queue_issue(workload_quad(workload_issued), 4'b1111);
      workload_fragments.push_back(fragment);
      workload_issue_log.push_back(fragment);
      workload_issued++;
    end

    // Send the request of the oldest fragment that has its tickets
    if (req_queue.size() != 0 || workload_sent >= workload_total || workload_fragments.size() == 0)
      return;
    fragment = workload_fragments[0];
    if (!fragment.ticketed)
      return;
    request = workload_request(fragment, workload_sent);
    if (request == null)
      return;
    void'(workload_fragments.pop_front());
    workload_owners.push_back(fragment);
    workload_owner_requests.push_back(request);
    workload_requests.push_back(request);
    send(request);
    workload_sent++;
  endfunction

  // Conflict-free QUADs with optional expansions, wake-ups, tile and issue traffic.
  function automatic void generate_stream();
    lsu_request request;
    if (stream_tile && tile_queue.size() == 0 && offers.tile == null) begin
      int index;
      index = tile_index(2 * rng.below(16), 24 + rng.below(8), rng.below(4));
      void'(queue_tile(rng.chance(50), index, {rng.word(), rng.word()}));
    end
    if (stream_issue && issue_queue.size() == 0 && offers.issue == null) begin
      void'(queue_issue(64 + stream_issue_next % 64, 4'b1111));
      stream_issue_next++;
    end
    if (req_queue.size() != 0 || stream_sent >= stream_limit)
      return;
    stream_sent++;

    if (stream_expand_every > 0 && stream_sent % stream_expand_every == 0) begin
      request = quad_request(OP_STORE, 96 + stream_expand_next % 32, 4'b1111);
      stream_expand_next++;
      if (request_free(request)) begin
        send(request);
        return;
      end
      tag_pending[request.tag] = 0;
    end

    if (stream_wake_every > 0 && stream_sent % stream_wake_every == 0) begin
      int quad;
      int position;
      int p;
      quad = 128 + (stream_wake_next / 4) % 64;
      position = stream_wake_next % 4;
      stream_wake_next++;
      p = quad_pixel(quad, position);
      if (model.count[p] >= 2) begin
        request = quad_request(OP_STORE, quad, 4'b0001 << position);
        request.ticket[position] = model.head[p] + 1;
        send(request);
        void'(queue_release(quad, 4'b0001 << position, cycle + 3 + rng.below(4)));
        return;
      end
    end

    // Send a lane of the fragment after the oldest, which parks and is not released
    if (stream_park_every > 0 && stream_sent % stream_park_every == 0) begin
      int quad;
      int position;
      int p;
      quad = stream_park_first + (stream_park_next / 4) % stream_park_quads;
      position = stream_park_next % 4;
      stream_park_next++;
      p = quad_pixel(quad, position);
      request = quad_request(OP_STORE, quad, 4'b0001 << position);
      if (model.count[p] >= 2 && request_free(request)) begin
        request.ticket[position] = model.head[p] + 1;
        send(request);
        return;
      end
      tag_pending[request.tag] = 0;
      request = null;
    end

    for (int attempt = 0; attempt < 8; attempt++) begin
      int quad;
      int dx;
      int dy;
      quad = stream_first_quad + rng.below(stream_quads);
      dx = (quad % 16 != 15 && rng.chance(30)) ? 1 : 0;
      dy = (quad / 16 != (stream_first_quad + stream_quads - 1) / 16 && rng.chance(30)) ? 1 : 0;
      if (request != null)
        tag_pending[request.tag] = 0;
      request = make_request(rng.chance(stream_load_percent) ? OP_LOAD : stream_store_op, SHAPE_QUAD, 2 * (quad % 16) + dx, 2 * (quad / 16) + dy, 4'b1111);
      if (request_free(request))
        break;
    end
    if (request.op == OP_LOAD)
      pick_known_samples(request);
    if (request_free(request))
      send(request);
    else
      tag_pending[request.tag] = 0;
  endfunction

  function automatic bit ticket_busy(int pixel, bit [2:0] ticket);
    foreach (model.outstanding[tag]) begin
      lsu_request other;
      other = model.outstanding[tag];
      for (int i = 0; i < 4; i++)
        if (other.lane_en[i] && other.pixel[i] == pixel && other.ticket[i] == ticket)
          return 1;
    end
    foreach (req_queue[k])
      for (int i = 0; i < 4; i++)
        if (req_queue[k].lane_en[i] && req_queue[k].pixel[i] == pixel && req_queue[k].ticket[i] == ticket)
          return 1;
    if (offers.req != null)
      for (int i = 0; i < 4; i++)
        if (offers.req.lane_en[i] && offers.req.pixel[i] == pixel && offers.req.ticket[i] == ticket)
          return 1;
    foreach (reissue_pixel[k])
      if (reissue_pixel[k] == pixel && reissue_source[k].ticket[reissue_lane[k]] == ticket)
        return 1;
    return 0;
  endfunction

  function automatic bit release_pending(int pixel);
    foreach (release_queue[k])
      for (int i = 0; i < 4; i++)
        if (release_queue[k].covered[i] && quad_pixel(release_queue[k].quad, i) == pixel)
          return 1;
    if (offers.release_entry != null)
      for (int i = 0; i < 4; i++)
        if (offers.release_entry.covered[i] && quad_pixel(offers.release_entry.quad, i) == pixel)
          return 1;
    return 0;
  endfunction

  function automatic int issues_pending(int pixel);
    int total;
    total = 0;
    foreach (model.pending_issues[k])
      for (int i = 0; i < 4; i++)
        if (model.pending_issues[k].covered[i] && quad_pixel(model.pending_issues[k].quad, i) == pixel)
          total++;
    foreach (issue_queue[k])
      for (int i = 0; i < 4; i++)
        if (issue_queue[k].covered[i] && quad_pixel(issue_queue[k].quad, i) == pixel)
          total++;
    if (offers.issue != null)
      for (int i = 0; i < 4; i++)
        if (offers.issue.covered[i] && quad_pixel(offers.issue.quad, i) == pixel)
          total++;
    return total;
  endfunction

  // Collect retried lanes, which the shader must send again before anything newer.
  function automatic void collect_retries();
    for (int k = random_requests.size() - 1; k >= 0; k--) begin
      lsu_request request;
      request = random_requests[k];
      if (!request.finished)
        continue;
      for (int i = 0; i < 4; i++)
        if (request.lane_en[i] && request.status[i] == ST_RETRY && request.op != OP_RESERVED) begin
          bit seen;
          seen = 0;
          if (request.shape == SHAPE_PIXEL)
            for (int j = 0; j < i; j++)
              if (request.lane_en[j] && request.status[j] == ST_RETRY)
                seen = 1;
          if (!seen) begin
            reissue_pixel.push_back(request.pixel[i]);
            reissue_source.push_back(request);
            reissue_lane.push_back(i);
          end
        end
      random_requests.delete(k);
    end
  endfunction

  function automatic void random_release();
    int quad;
    bit [3:0] covered;
    quad = release_sweep % random_region_quads;
    release_sweep++;
    covered = 0;
    for (int i = 0; i < 4; i++) begin
      int p;
      p = quad_pixel(quad, i);
      if (model.count[p] > 0 && !ticket_busy(p, model.head[p]) && !release_pending(p) && issues_pending(p) == 0)
        covered[i] = 1;
    end
    if (covered != 0)
      void'(queue_release(quad, covered));
  endfunction

  function automatic void generate_random();
    lsu_request request;
    int shape;
    int op;
    int x;
    int y;

    collect_retries();

    if (random_release_only || rng.chance(25))
      random_release();

    if (!random_release_only && rng.chance(8) && issue_queue.size() == 0 && offers.issue == null) begin
      int quad;
      bit [3:0] covered;
      quad = rng.below(random_region_quads);
      covered = 4'(1 + rng.below(15));
      for (int i = 0; i < 4; i++)
        if (model.count[quad_pixel(quad, i)] + issues_pending(quad_pixel(quad, i)) >= 6)
          covered[i] = 0;
      if (covered != 0)
        void'(queue_issue(quad, covered));
    end

    if (!random_release_only && rng.chance(1) && release_queue.size() == 0) begin
      int quad;
      quad = rng.below(random_region_quads);
      if (model.count[quad_pixel(quad, 0)] == 0 && issues_pending(quad_pixel(quad, 0)) == 0 && !release_pending(quad_pixel(quad, 0)))
        void'(queue_release(quad, 4'b0001));
    end

    if (!random_release_only && tile_queue.size() == 0 && offers.tile == null && rng.chance(8)) begin
      int index;
      index = tile_index(2 * rng.below(16), 24 + rng.below(8), rng.below(4));
      void'(queue_tile(rng.chance(50), index, {rng.word(), rng.word()}));
    end

    if (req_queue.size() != 0 || random_sent >= random_limit)
      return;

    // Send a retried lane again first
    if (reissue_pixel.size() != 0) begin
      lsu_request source;
      int lane;
      int p;
      source = reissue_source[0];
      lane = reissue_lane[0];
      p = reissue_pixel[0];
      request = make_request(source.op, SHAPE_PIXEL, p % 32, p / 32, 4'b0001);
      request.sample[0] = source.sample[lane];
      request.data[0] = source.data[lane];
      request.ticket[0] = source.ticket[lane];
      if (source.shape == SHAPE_PIXEL && source.op != OP_LOAD) begin
        request.lane_en = source.lane_en;
        for (int i = 0; i < 4; i++) begin
          request.sample[i] = source.sample[i];
          request.data[i] = source.data[i];
          request.ticket[i] = source.ticket[lane];
        end
      end
      void'(reissue_pixel.pop_front());
      void'(reissue_source.pop_front());
      void'(reissue_lane.pop_front());
      send(request);
      random_requests.push_back(request);
      random_sent++;
      return;
    end

    if (random_release_only || !rng.chance(70))
      return;

    shape = rng.below(4);
    case (rng.below(20))
      0, 1, 2, 3, 4, 5, 6, 7: op = OP_LOAD;
      8, 9, 10, 11, 12, 13, 14: op = OP_STORE;
      15, 16, 17: op = OP_STORE_PIXEL;
      18: op = OP_RESERVED;
      default: op = OP_LOAD;
    endcase
    x = rng.below(32);
    case (shape)
      SHAPE_QUAD: y = rng.below(random_region_quads / 8 - 1);
      SHAPE_COLUMN: y = rng.below(random_region_quads / 8 - 3);
      default: y = rng.below(random_region_quads / 8);
    endcase
    request = make_request(op, shape, x, y, 4'(rng.below(16)));
    if (rng.chance(2))
      request.lane_en = 0;

    // Choose one ticket per pixel, mostly the oldest
    for (int i = 0; i < 4; i++) begin
      int p;
      bit [2:0] ticket;
      bit shared;
      if (!request.lane_en[i])
        continue;
      p = request.pixel[i];
      shared = 0;
      for (int j = 0; j < i; j++)
        if (request.lane_en[j] && request.pixel[j] == p) begin
          request.ticket[i] = request.ticket[j];
          shared = 1;
        end
      if (shared)
        continue;
      if (model.count[p] == 0 || rng.chance(4)) begin
        ticket = model.head[p] + 3'(model.count[p] + rng.below(8 - model.count[p]));
        if (issues_pending(p) != 0)
          ticket = model.head[p];
      end
      else if (rng.chance(70))
        ticket = model.head[p];
      else
        ticket = model.head[p] + 3'(rng.below(model.count[p]));
      if (ticket_busy(p, ticket))
        request.lane_en[i] = 0;
      else
        request.ticket[i] = ticket;
    end
    if (request.op == OP_LOAD)
      pick_known_samples(request);
    send(request);
    random_requests.push_back(request);
    random_sent++;
  endfunction

  // Resets

  task automatic to_before_edge(real before_ns);
    @(posedge clk);
    #(period_ns - before_ns);
  endtask

  task automatic release_core();
    rst_n = 1'b1;
    drive_core();
  endtask

  task automatic release_ring();
    ring_rst_n = 1'b1;
    drive_ring();
  endtask

  task automatic core_reset_pulse(real length_ns, real before_ns = 0.3);
    to_before_edge(before_ns);
    rst_n = 1'b0;
    #(length_ns);
    release_core();
  endtask

  task automatic ring_reset_pulse(real length_ns);
    ring_rst_n = 1'b0;
    #(length_ns);
    release_ring();
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_MIN_NS + 3.3);
    release_core();
    #(1.7);
    release_ring();
    wait_cycles(12);
  endtask

  // Runs

  task automatic test_workload();
    int window_returns;
    int window_accepts;
    int window_issues;
    int window_releases;
    int least_returns;
    int expanded;
    int stores;
    int pixel_stores;
    int loads;
    longint span;

    note("issuing one fragment to every quad, one issue a cycle");
    workload_fragments.delete();
    issue_rate(256, workload_fragments);
    workload_total = WORKLOAD_FRAGMENTS;
    workload_issued = 256;
    workload_sent = 0;
    workload_unaligned = 0;
    note($sformatf("sustained mix of %0d quads in blocks of %0d, the last %0d of each with expansions", workload_total, WORKLOAD_BLOCK, WORKLOAD_EXPANDING));
    generator = GEN_WORKLOAD;
    while (workload_sent < workload_total) begin
      @(posedge clk);
      if (cycle % 4000 == 0)
        note($sformatf("%0d quads sent, %0d finished", workload_sent, model.requests_finished));
    end
    while (workload_owners.size() != 0 || !agents_idle())
      @(posedge clk);
    generator = GEN_NONE;
    wait_quiet(200, "workload");

    // Count the mix
    expanded = 0;
    stores = 0;
    pixel_stores = 0;
    loads = 0;
    foreach (workload_requests[k]) begin
      model.expect_true(workload_requests[k].finished, $sformatf("workload: %s never finished", workload_requests[k].describe()));
      case (workload_requests[k].op)
        OP_LOAD: loads++;
        OP_STORE: stores++;
        default: pixel_stores++;
      endcase
      if (workload_requests[k].extra_cycles != 0)
        expanded++;
    end
    note($sformatf("%0d quads: %0d loads, %0d stores, %0d STORE_PIXEL, %0d unaligned, %0d with expansions, %0d issues, %0d releases",
                   workload_requests.size(), loads, stores, pixel_stores, workload_unaligned, expanded, workload_issue_log.size(), workload_release_log.size()));
    model.expect_true(workload_requests.size() == workload_total && workload_release_log.size() == workload_total,
                      $sformatf("workload: %0d quads and %0d releases, %0d required", workload_requests.size(), workload_release_log.size(), workload_total));
    model.expect_true(loads > 0 && stores > 0 && pixel_stores > 0 && expanded > 0 && workload_unaligned > 0, "workload: the mix lacks a kind of quad");

    // Hold the whole mix to one cycle a quad plus one for each quad that expanded
    span = workload_requests[workload_total - 1].accept_cycle - workload_requests[WORKLOAD_PRELOAD].accept_cycle + 1;
    note($sformatf("quads %0d to %0d accepted over %0d cycles, %0d of them with expansions",
                   WORKLOAD_PRELOAD, workload_total - 1, span, expanded));
    model.expect_true(span <= workload_total - WORKLOAD_PRELOAD + expanded,
                      $sformatf("workload: %0d quads took %0d cycles, at most one a cycle and one more for each of %0d with expansions required",
                                workload_total - WORKLOAD_PRELOAD, span, expanded));

    // Measure 1,000 cycles of every conflict-free stretch, from the return of quad 256 of its block
    least_returns = 1000000;
    for (int first = WORKLOAD_PRELOAD; first < workload_total; first += WORKLOAD_BLOCK) begin
      longint window_start;
      window_start = workload_requests[first].accept_cycle + 7;
      window_returns = 0;
      window_accepts = 0;
      window_issues = 0;
      window_releases = 0;
      foreach (return_edges[k])
        if (return_edges[k] >= window_start && return_edges[k] < window_start + 1000)
          window_returns++;
      foreach (accept_edges[k])
        if (accept_edges[k] >= window_start - 7 && accept_edges[k] < window_start + 993)
          window_accepts++;
      foreach (workload_issue_log[k])
        if (workload_issue_log[k].accept_cycle >= window_start - 7 && workload_issue_log[k].accept_cycle < window_start + 993)
          window_issues++;
      foreach (workload_release_log[k])
        if (workload_release_log[k].at_edge >= window_start - 7 && workload_release_log[k].at_edge < window_start + 993)
          window_releases++;
      note($sformatf("window from edge %0d: %0d returns, %0d requests, %0d issues and %0d releases in 1000 cycles",
                     window_start, window_returns, window_accepts, window_issues, window_releases));
      model.expect_true(window_returns >= 1000, $sformatf("%0d quads returned in 1000 cycles from edge %0d, 1000 required", window_returns, window_start));
      model.expect_true(window_accepts >= 1000, $sformatf("%0d requests accepted in 1000 cycles from edge %0d, 1000 required", window_accepts, window_start));
      model.expect_true(window_issues >= 1000, $sformatf("%0d issues accepted in 1000 cycles from edge %0d, 1000 required", window_issues, window_start));
      if (window_returns < least_returns)
        least_returns = window_returns;
    end
    $display("FIGURE quads_per_kcycle %0d", least_returns);

    void'(model.judge_latency("workload"));
    $display("FIGURE load_latency_max %0d", model.load_latency_max);
    model.expect_true(model.load_latency_max <= 8 && model.load_latency_max > 0,
                      $sformatf("load latency %0d, at most 8 required", model.load_latency_max));
    $display("FIGURE cycles %0d", cycle);
  endtask

  // Measure how many cycles apart back-to-back requests of one kind are accepted.
  task automatic shape_rate(string what, int shape, int op, bit [3:0] lane_en, int x_step, int y_step, int total);
    lsu_request requests[$];
    longint accepted[$];
    lsu_request request;
    int beats;
    longint span;
    for (int k = 0; k < total; k++) begin
      request = make_request(op, shape, (k * x_step) % 32, (k * y_step) % 16, lane_en);
      if (op == OP_LOAD)
        pick_known_samples(request);
      requests.push_back(request);
      send(request);
    end
    wait_request(requests[total - 1], 400);
    wait_quiet(200, what);
    foreach (requests[k])
      accepted.push_back(requests[k].accept_cycle);
    // The skid buffer may take one request early, so only the span is held to the beat count.
    beats = requests[0].beats();
    span = accepted[total - 1] - accepted[0];
    model.expect_true(span >= (total - 2) * beats && span <= (total - 1) * beats + 8,
                      $sformatf("%s: %0d requests took %0d cycles to accept, %0d beats each", what, total, span, beats));
    for (int k = 2; k < total; k++)
      model.expect_true(accepted[k] - accepted[k - 2] >= beats + 1,
                        $sformatf("%s: three requests accepted within %0d cycles, %0d beats each", what, accepted[k] - accepted[k - 2], beats));
    note($sformatf("%s: %0d beats each, %0d requests accepted over %0d cycles", what, beats, total, span));
  endtask

  task automatic test_conflicts();
    int wakes_before;
    lsu_request request;
    lsu_request uniform_load;
    lsu_request plain_load;
    longint uniform_latency;
    bit [127:0] value;
    lsu_request behind_load;
    bit [127:0] expanded [4];

    note("setup: one fragment on every quad, two on quads 128 to 223");
    issue_quads(0, 256, 4'b1111);
    issue_quads(128, 96, 4'b1111);

    note("ROW, COLUMN and PIXEL data");
    for (int k = 0; k < 8; k++)
      run_request(make_request(OP_STORE, SHAPE_ROW, 4 * k, k, 4'b1111));
    for (int k = 0; k < 8; k++) begin
      request = make_request(OP_LOAD, SHAPE_ROW, 4 * k, k, 4'b1111);
      pick_known_samples(request);
      run_request(request);
    end
    for (int k = 0; k < 8; k++)
      run_request(make_request(OP_STORE, SHAPE_COLUMN, 2 * k + 1, 8, 4'b1111));
    for (int k = 0; k < 8; k++) begin
      request = make_request(OP_LOAD, SHAPE_COLUMN, 2 * k + 1, 8, 4'b1111);
      pick_known_samples(request);
      run_request(request);
    end
    for (int k = 0; k < 8; k++)
      run_request(pixel_store(k, 12));
    for (int k = 0; k < 8; k++)
      run_request(pixel_load(k, 12));

    note("beats per shape");
    shape_rate("ROW stores", SHAPE_ROW, OP_STORE, 4'b1111, 4, 1, 8);
    shape_rate("COLUMN loads", SHAPE_COLUMN, OP_LOAD, 4'b1111, 3, 4, 8);
    shape_rate("PIXEL stores", SHAPE_PIXEL, OP_STORE, 4'b1111, 1, 1, 6);
    shape_rate("PIXEL two-lane stores", SHAPE_PIXEL, OP_STORE, 4'b0101, 5, 3, 6);
    shape_rate("QUAD loads", SHAPE_QUAD, OP_LOAD, 4'b1111, 2, 2, 8);

    note("STORE_PIXEL, expansion and uniform PIXEL load");
    request = make_request(OP_STORE_PIXEL, SHAPE_QUAD, 20, 20, 4'b1111);
    run_request(request);
    value = request.data[0];
    uniform_load = pixel_load(20, 20);
    run_request(uniform_load);
    uniform_latency = uniform_load.first_return_cycle - uniform_load.accept_cycle;
    for (int i = 0; i < 4; i++)
      model.expect_true(uniform_load.status[i] == ST_DONE, "uniform PIXEL load not done");
    model.expect_true(uniform_latency <= 8, $sformatf("PIXEL load of a uniform pixel took %0d cycles, one bank cycle expected", uniform_latency));
    request = make_request(OP_STORE, SHAPE_QUAD, 20, 20, 4'b1111);
    for (int i = 0; i < 4; i++)
      request.sample[i] = 2'(i);
    run_request(request);
    for (int k = 0; k < 4; k++)
      run_request(pixel_load(20 + k % 2, 20 + k / 2));
    model.expect_true(model.known[pixel_at(20, 20)][1] && model.mem[pixel_at(20, 20)][1] == value, "expansion lost the uniform value of sample 1");

    note("R8: PIXEL load of a non-uniform pixel");
    run_request(pixel_store(24, 20));
    plain_load = pixel_load(24, 20);
    run_request(plain_load);
    note($sformatf("PIXEL load latency %0d uniform, %0d non-uniform", uniform_latency, plain_load.first_return_cycle - plain_load.accept_cycle));
    model.expect_true(plain_load.first_return_cycle - plain_load.accept_cycle >= uniform_latency + 3,
                      "PIXEL load of a non-uniform pixel returned before four reads could have been made");
    model.expect_true(plain_load.returns == 1, "non-uniform PIXEL load returned more than once");

    note("store lanes behind the expansion of their own pixel");
    request = make_request(OP_STORE_PIXEL, SHAPE_PIXEL, 26, 20, 4'b0001);
    run_request(request);
    value = request.data[0];
    request = make_request(OP_STORE, SHAPE_PIXEL, 26, 20, 4'b0111);
    request.sample[0] = 2;
    request.sample[1] = 2;
    request.sample[2] = 0;
    run_request(request);
    behind_load = pixel_load(26, 20);
    run_request(behind_load);
    expanded = '{request.data[2], value, request.data[1], value};
    for (int s = 0; s < 4; s++)
      model.expect_true(behind_load.result[s] == expanded[s],
                        $sformatf("store behind its expansion: sample %0d read %h, expected %h", s, behind_load.result[s], expanded[s]));

    note("expansions back to back");
    for (int q = 96; q < 128; q++)
      send(quad_request(OP_STORE_PIXEL, q, 4'b1111));
    wait_quiet(300, "STORE_PIXEL");
    begin
      lsu_request expansions[$];
      for (int q = 96; q < 104; q++) begin
        request = quad_request(OP_STORE, q, 4'b1111);
        expansions.push_back(request);
        send(request);
      end
      wait_quiet(300, "expansions");
      note($sformatf("eight expanding QUAD stores accepted over %0d cycles", expansions[7].accept_cycle - expansions[0].accept_cycle));
      for (int q = 96; q < 104; q++)
        send(quad_request(OP_STORE_PIXEL, q, 4'b1111));
      wait_quiet(300, "STORE_PIXEL");
    end

    note("R3: sustained QUADs with expansions and wake-ups");
    stream_first_quad = 0;
    stream_quads = 96;
    stream_sent = 0;
    stream_limit = 600;
    stream_expand_every = 16;
    stream_expand_next = 0;
    stream_wake_every = 23;
    stream_wake_next = 0;
    void'(model.judge_latency("before R3"));
    model.load_latency_max = 0;
    model.loads_judged = 0;
    model.loads_contended = 0;
    model.contended_latency_max = 0;
    model.latency_margin_min = 1000;
    wakes_before = model.wake_edges.size();
    generator = GEN_STREAM;
    while (stream_sent < stream_limit)
      @(posedge clk);
    generator = GEN_NONE;
    wait_quiet(400, "R3 stream");
    void'(model.judge_latency("R3"));
    note($sformatf("R3: %0d expansions and %0d wake-ups offered, %0d lanes woken", stream_expand_next, stream_wake_next, model.wake_edges.size() - wakes_before));
    note($sformatf("R3: %0d loads, %0d contended, latency at most %0d uncontended and %0d contended, least margin %0d",
                   model.loads_judged, model.loads_contended, model.load_latency_max, model.contended_latency_max, model.latency_margin_min));
    model.expect_true(model.loads_contended >= 20, $sformatf("R3: only %0d loads were contended", model.loads_contended));

    note("wake-ups ahead of loads: sixteen lanes woken together, then QUAD loads");
    begin
      lsu_request parked[$];
      issue_quads(200, 4, 4'b1111);
      for (int q = 200; q < 204; q++) begin
        request = quad_request(OP_STORE, q, 4'b1111);
        for (int i = 0; i < 4; i++)
          request.ticket[i] = model.head[request.pixel[i]] + 1;
        parked.push_back(request);
        send(request);
      end
      wait_cycles(30);
      for (int q = 200; q < 204; q++)
        void'(queue_release(q, 4'b1111));
      wait_cycles(4);
      for (int q = 0; q < 8; q++) begin
        request = quad_request(OP_LOAD, q, 4'b1111);
        pick_known_samples(request);
        send(request);
      end
      wait_quiet(300, "wake-ups ahead of loads");
    end

    note("review case a: four one-lane stores parked on each of eight quads");
    begin
      lsu_request parked[$];
      for (int q = 0; q < 8; q++)
        for (int position = 0; position < 4; position++) begin
          int quad;
          quad = 192 + q;
          request = quad_request(OP_STORE, quad, 4'b0001 << position);
          request.ticket[position] = model.head[quad_pixel(quad, position)] + 1;
          parked.push_back(request);
          send(request);
        end
      wait_cycles(40);
      foreach (parked[k])
        model.expect_true(parked[k].returns == 1 && !parked[k].finished, $sformatf("review case a: %s did not park", parked[k].describe()));
      for (int q = 0; q < 8; q++)
        void'(queue_release(192 + q, 4'b1111));
      wait_quiet(300, "review case a");
      foreach (parked[k])
        for (int i = 0; i < 4; i++)
          if (parked[k].lane_en[i])
            model.expect_true(parked[k].status[i] == ST_DONE, $sformatf("review case a: %s lane %0d ended %s", parked[k].describe(), i, status_name(parked[k].status[i])));
      for (int q = 0; q < 8; q++)
        for (int position = 0; position < 4; position++) begin
          request = make_request(OP_LOAD, SHAPE_PIXEL, 2 * (q % 16) + position % 2, 24 + position / 2, 4'b0001);
          pick_known_samples(request);
          send(request);
        end
      wait_quiet(300, "review case a loads");
    end

    note("review case b: non-uniform PIXEL loads rotating over the banks, then a QUAD");
    for (int k = 0; k < 8; k++)
      send(pixel_store(k % 2 + 2 * (k / 4), (k / 2) % 2 + 4));
    wait_quiet(300, "review case b stores");
    for (int k = 0; k < 16; k++)
      send(pixel_load((k % 2) + 2 * ((k / 4) % 2), ((k / 2) % 2) + 4));
    request = make_request(OP_LOAD, SHAPE_QUAD, 0, 4, 4'b1111);
    pick_known_samples(request);
    send(request);
    wait_quiet(400, "review case b");

    woken_lane_meeting();
    woken_lane_sweep(0, 0);
    woken_lane_sweep(1, 0);
    woken_lane_sweep(0, 1);
    newer_pair_sweep();

    return_lag_setup();
    for (int banks = 2; banks <= 4; banks++)
      return_lag_wake(banks);
    for (int banks = 2; banks <= 3; banks++)
      return_lag_pixel(banks);
  endtask

  task automatic newer_pair_sweep();
    int pixels [2];
    lsu_request parked [2];
    lsu_request newer [2];
    lsu_request load;
    longint base;
    int margin;
    int least;
    pixels[0] = pixel_at(4, 5);
    pixels[1] = pixel_at(6, 5);
    least = 1000;
    for (int a = -3; a <= 3; a++)
      for (int d = 1; d <= 4; d++) begin
        for (int k = 0; k < 2; k++)
          fill_fragments(pixels[k], 3);
        for (int k = 0; k < 2; k++) begin
          parked[k] = make_request(OP_STORE, SHAPE_PIXEL, pixels[k] % 32, pixels[k] / 32, 4'b0001);
          parked[k].ticket[0] = model.head[pixels[k]] + 1;
          send(parked[k]);
        end
        wait_cycles(20);
        @(posedge clk);
        base = cycle;
        for (int k = 0; k < 2; k++) begin
          newer[k] = make_request(OP_STORE, SHAPE_PIXEL, pixels[k] % 32, pixels[k] / 32, 4'b0001);
          newer[k].ticket[0] = model.head[pixels[k]] + 2;
          newer[k].not_before = int'(base + 2 + k);
          send(newer[k]);
        end
        load = make_request(OP_LOAD, SHAPE_QUAD, 0, 4, 4'b1111);
        pick_known_samples(load);
        load.not_before = int'(base + 4);
        send(load);
        void'(queue_release(quad_of(pixels[0]), 4'b0001 << position_of(pixels[0]), base + 4 + a));
        void'(queue_release(quad_of(pixels[1]), 4'b0001 << position_of(pixels[1]), base + 4 + a + d));
        wait_request(load, 100);
        for (int k = 0; k < 2; k++)
          wait_request(parked[k], 100);
        for (int k = 0; k < 2; k++)
          void'(queue_release(quad_of(pixels[k]), 4'b0001 << position_of(pixels[k])));
        for (int k = 0; k < 2; k++)
          wait_request(newer[k], 100);
        margin = check_load_bound(load, 0, $sformatf("newer pair a %0d d %0d accepts %0d %0d %0d", a, d, newer[0].accept_cycle - load.accept_cycle, newer[1].accept_cycle - load.accept_cycle, 0));
        if (margin < least)
          least = margin;
        for (int k = 0; k < 2; k++)
          void'(queue_release(quad_of(pixels[k]), 4'b0001 << position_of(pixels[k])));
        wait_quiet(100, "newer pair");
      end
    note($sformatf("newer pair: least margin %0d", least));
  endtask

  // Bring a pixel to the given number of fragments in flight by issuing to it.
  task automatic fill_fragments(int pixel, int wanted);
    issue_record record;
    while (model.count[pixel] + issues_pending(pixel) < wanted)
      record = queue_issue(quad_of(pixel), 4'b0001 << position_of(pixel));
    wait_quiet(100, "fragments for a meeting");
    model.expect_true(model.count[pixel] == wanted,
                      $sformatf("pixel (%0d,%0d) has %0d fragments in flight, %0d wanted", pixel % 32, pixel / 32, model.count[pixel], wanted));
  endtask

  // Hold a load to the latency bound of the Returns section, and to the bound its scenario gives when one is given
  function automatic int check_load_bound(lsu_request load, int scenario_bound, string what);
    longint latency;
    int bound;
    string detail;
    latency = load.first_return_cycle - load.accept_cycle;
    bound = model.latency_bound(load, detail);
    note($sformatf("%s: load returned %0d cycles after its acceptance, bound %0d (%s)", what, latency, bound, detail));
    if (scenario_bound > 0)
      model.expect_true(bound == scenario_bound, $sformatf("%s: bound %0d counted, the scenario gives %0d", what, bound, scenario_bound));
    model.expect_true(load.finished && load.returns == 1, $sformatf("%s: load returned %0d times", what, load.returns));
    model.expect_true(latency <= bound, $sformatf("%s: load accepted at %0d returned after %0d cycles, bound %0d", what, load.accept_cycle, latency, bound));
    return bound - int'(latency);
  endfunction

  // A store lane parks as the release that wakes it arrives, between two tile writes and a load.
  task automatic woken_lane_meeting();
    int xs [6] = '{0, 1, 0, 1, 2, 3};
    int ys [6] = '{4, 4, 5, 5, 5, 5};
    int pixels [6];
    lsu_request stores [6];
    lsu_request store;
    lsu_request load;
    lsu_request probe;
    tile_item first_write;
    tile_item second_write;
    release_item wake;
    longint base;
    longint start;
    int index;
    int woken_pixel;
    int scenario_bound;

    note("woken lane meeting: store lane parked as its release arrives, two tile writes and a load");
    foreach (pixels[k])
      pixels[k] = pixel_at(xs[k], ys[k]);
    woken_pixel = pixel_at(2, 5);
    foreach (pixels[k])
      fill_fragments(pixels[k], pixels[k] == woken_pixel ? 2 : 1);
    foreach (pixels[k]) begin
      stores[k] = pixel_store(pixels[k] % 32, pixels[k] / 32);
      send(stores[k]);
    end
    wait_quiet(200, "woken lane meeting stores");
    wait_cycles(10);

    // Offer the store and the first tile write for edge 0, the load and the second write for edge 1, the release for edge 2
    index = tile_index(0, 5, 3);
    @(posedge clk);
    base = cycle;
    store = make_request(OP_STORE, SHAPE_QUAD, 2, 5, 4'b0011);
    store.ticket[0] = model.head[woken_pixel] + 1;
    store.not_before = int'(base + 1);
    load = make_request(OP_LOAD, SHAPE_QUAD, 0, 4, 4'b0011);
    pick_known_samples(load);
    load.not_before = int'(base + 2);
    send(store);
    send(load);
    first_write = queue_tile(1, index, {rng.word(), rng.word()}, base + 1);
    second_write = queue_tile(1, index, {rng.word(), rng.word()}, base + 2);
    wake = queue_release(quad_of(woken_pixel), 4'b0001 << position_of(woken_pixel), base + 3);
    wait_quiet(200, "woken lane meeting");

    // Check that the transfers met as intended
    start = store.accept_cycle;
    model.expect_true(first_write.at_edge == start && load.accept_cycle == start + 1 && second_write.at_edge == start + 1 && wake.at_edge == start + 2,
                      $sformatf("woken lane meeting: store at edge %0d, tile writes at %0d and %0d, load at %0d, release at %0d; 0, 0, 1, 1 and 2 intended",
                                0, first_write.at_edge - start, second_write.at_edge - start, load.accept_cycle - start, wake.at_edge - start));
    note($sformatf("woken lane meeting: store returned at edges %0d and %0d, load at edge %0d, counted from the store's acceptance",
                   store.first_return_cycle - start, store.last_return_cycle - start, load.first_return_cycle - start));

    // Expect the store split into a main return and the woken lane's return, and the load whole
    model.expect_true(store.returns == 2 && store.status[0] == ST_DONE && store.status[1] == ST_DONE,
                      $sformatf("woken lane meeting: store returned %0d times, lanes %s and %s", store.returns, status_name(store.status[0]), status_name(store.status[1])));
    for (int i = 0; i < 2; i++)
      model.expect_true(load.status[i] == ST_DONE && load.result[i] == stores[i].data[load.sample[i]],
                        $sformatf("woken lane meeting: load lane %0d ended %s with %h, stored %h", i, status_name(load.status[i]), load.result[i], stores[i].data[load.sample[i]]));

    // Count 8 cycles, the two tile writes and the woken lane
    scenario_bound = LOAD_LATENCY + 2 + 1;
    void'(check_load_bound(load, scenario_bound, "woken lane meeting"));

    // Read back the woken lane's sample and the tile beat
    probe = make_request(OP_LOAD, SHAPE_QUAD, 2, 5, 4'b0001);
    probe.sample[0] = store.sample[0];
    run_request(probe, 100);
    model.expect_true(probe.status[0] == ST_DONE && probe.result[0] == store.data[0],
                      $sformatf("woken lane meeting: woken store lane read back as %h, stored %h", probe.result[0], store.data[0]));
    void'(queue_tile(0, index, 256'h0));
    wait_quiet(100, "woken lane meeting read back");
    model.expect_true(last_tile_response == second_write.data, "woken lane meeting: tile beat does not hold the second write");
  endtask

  // Sweep the release that wakes a parked lane over the cycles around a QUAD load with a lane in the same bank.
  // With newer_lane, a lane of the fragment after the woken one is accepted just ahead of the load and must park.
  // With second_lane, a second lane parked in that bank is woken two cycles after the first.
  task automatic woken_lane_sweep(bit newer_lane, bit second_lane);
    int pixels [2];
    lsu_request parked [2];
    lsu_request newer;
    lsu_request load;
    release_item wake;
    string what;
    longint base;
    int lanes;
    int margin;
    int least;

    // Pixels (4,5) and (6,5) are in bank 2, like (0,5) of the QUAD load at (0,4)
    pixels[0] = pixel_at(4, 5);
    pixels[1] = pixel_at(6, 5);
    lanes = second_lane ? 2 : 1;
    what = newer_lane ? "woken lane sweep with a newer lane" : second_lane ? "woken lane sweep with two lanes" : "woken lane sweep";
    note($sformatf("%s: release from 3 cycles before to 5 after a load whose bank holds the parked lane", what));
    least = 1000;
    for (int offset = -3; offset <= 5; offset++) begin
      for (int k = 0; k < lanes; k++)
        fill_fragments(pixels[k], newer_lane ? 3 : 2);
      for (int k = 0; k < lanes; k++) begin
        parked[k] = make_request(OP_STORE, SHAPE_PIXEL, pixels[k] % 32, pixels[k] / 32, 4'b0001);
        parked[k].ticket[0] = model.head[pixels[k]] + 1;
        send(parked[k]);
      end
      wait_cycles(20);
      for (int k = 0; k < lanes; k++)
        model.expect_true(parked[k].returns == 1 && !parked[k].finished, $sformatf("%s: store of the second fragment did not park", what));

      @(posedge clk);
      base = cycle;
      if (newer_lane) begin
        newer = make_request(OP_STORE, SHAPE_PIXEL, 4, 5, 4'b0001);
        newer.ticket[0] = model.head[pixels[0]] + 2;
        newer.not_before = int'(base + 2);
        send(newer);
      end
      load = make_request(OP_LOAD, SHAPE_QUAD, 0, 4, 4'b1111);
      pick_known_samples(load);
      load.not_before = int'(base + 3);
      send(load);
      wake = queue_release(quad_of(pixels[0]), 4'b0001 << position_of(pixels[0]), base + 3 + offset);
      if (second_lane)
        void'(queue_release(quad_of(pixels[1]), 4'b0001 << position_of(pixels[1]), base + 5 + offset));
      wait_request(load, 100);
      for (int k = 0; k < lanes; k++)
        wait_request(parked[k], 100);
      model.expect_true(load.accept_cycle == base + 4 && wake.at_edge == base + 4 + offset,
                        $sformatf("%s: release at %0d from the load's acceptance, %0d intended", what, wake.at_edge - load.accept_cycle, offset));
      if (newer_lane) begin
        model.expect_true(newer.accept_cycle == base + 3, $sformatf("%s: newer lane accepted %0d cycles before the load", what, load.accept_cycle - newer.accept_cycle));
        model.expect_true(newer.returns == 1 && !newer.finished, $sformatf("%s: lane of the third fragment did not park", what));
        void'(queue_release(quad_of(pixels[0]), 4'b0001 << position_of(pixels[0])));
        wait_request(newer, 100);
        model.expect_true(newer.status[0] == ST_DONE, $sformatf("%s: lane of the third fragment ended %s", what, status_name(newer.status[0])));
      end
      for (int k = 0; k < lanes; k++)
        model.expect_true(parked[k].status[0] == ST_DONE, $sformatf("%s: woken lane %0d ended %s", what, k, status_name(parked[k].status[0])));
      margin = check_load_bound(load, 0, $sformatf("%s, release at %0d", what, offset));
      if (margin < least)
        least = margin;
      for (int k = 0; k < lanes; k++)
        void'(queue_release(quad_of(pixels[k]), 4'b0001 << position_of(pixels[k])));
      wait_quiet(100, what);
    end
    note($sformatf("%s: least margin to the bound %0d", what, least));
  endtask

  // Return path after replays and PIXEL reads in several banks
  localparam int RETURN_LAG_ROW = 14;
  localparam int RETURN_LAG_WAKE_QUAD = 208;
  localparam int RETURN_LAG_PIXEL_QUAD = 240;
  localparam int RETURN_LAG_LOADS = 80;
  localparam int RETURN_LAG_CAUSE_AT = 20;
  localparam int RETURN_LAG_AFTER = 40;

  // An uncontended load returns at the seventh edge after its acceptance, one edge inside the required 8.
  localparam int UNCONTENDED_LATENCY = 7;

  // Write every pixel of the return-lag cases with a four-lane PIXEL store, so that none is uniform
  task automatic return_lag_setup();
    int pixels[$];
    note($sformatf("return lag: PIXEL stores to quad row %0d, quads %0d to %0d and three pixels of quad %0d",
                   RETURN_LAG_ROW, RETURN_LAG_WAKE_QUAD, RETURN_LAG_WAKE_QUAD + 2, RETURN_LAG_PIXEL_QUAD));
    for (int q = 0; q < 16; q++)
      for (int position = 0; position < 4; position++)
        pixels.push_back(quad_pixel(16 * RETURN_LAG_ROW + q, position));
    for (int q = 0; q < 3; q++)
      for (int position = 0; position < 4; position++)
        pixels.push_back(quad_pixel(RETURN_LAG_WAKE_QUAD + q, position));
    for (int position = 0; position < 3; position++)
      pixels.push_back(quad_pixel(RETURN_LAG_PIXEL_QUAD, position));

    // Give each quad that will hold parked lanes two fragments
    for (int q = 0; q < 3; q++)
      for (int position = 0; position < 4; position++)
        fill_fragments(quad_pixel(RETURN_LAG_WAKE_QUAD + q, position), 2);

    foreach (pixels[k])
      send(pixel_store(pixels[k] % 32, pixels[k] / 32));
    wait_quiet(600, "return lag stores");
    foreach (pixels[k])
      model.expect_true(model.count[pixels[k]] > 0 && !model.uniform[pixels[k]] && model.known[pixels[k]][3],
                        $sformatf("return lag: pixel (%0d,%0d) has %0d fragments in flight, uniform %0d",
                                  pixels[k] % 32, pixels[k] / 32, model.count[pixels[k]], model.uniform[pixels[k]]));
  endtask

  // Build the stream's conflict-free QUAD load, visiting the sixteen quads of the row in turn
  function automatic lsu_request return_lag_load(int index);
    lsu_request request;
    request = quad_request(OP_LOAD, 16 * RETURN_LAG_ROW + index % 16, 4'b1111);
    pick_known_samples(request);
    return request;
  endfunction

  // Wake a parked load lane in each of the first banks of a quad while QUAD loads are accepted every cycle.
  task automatic return_lag_wake(int banks);
    string what;
    string edges;
    int quad;
    lsu_request request;
    lsu_request parked[$];
    lsu_request offered[$];
    release_item wake;
    longint base;
    longint returned;

    what = $sformatf("wake-up in %0d banks", banks);
    quad = RETURN_LAG_WAKE_QUAD + banks - 2;
    note($sformatf("%s: one-lane loads of the second fragment parked on quad %0d, released during QUAD loads of row %0d",
                   what, quad, RETURN_LAG_ROW));
    wait_quiet(200, what);
    wait_cycles(10);
    void'(model.judge_latency($sformatf("before %s", what)));

    // Park lane i of the quad, which falls in bank i
    for (int position = 0; position < banks; position++) begin
      request = quad_request(OP_LOAD, quad, 4'b0001 << position);
      request.ticket[position] = model.head[quad_pixel(quad, position)] + 1;
      pick_known_samples(request);
      parked.push_back(request);
      send(request);
    end
    wait_cycles(20);
    foreach (parked[k])
      model.expect_true(parked[k].returns == 1 && !parked[k].finished && parked[k].idle_seen[k],
                        $sformatf("%s: %s did not park", what, parked[k].describe()));

    // Offer the loads back to back and release the quad's oldest fragment about 20 loads in
    @(posedge clk);
    base = cycle;
    for (int k = 0; k < RETURN_LAG_LOADS; k++) begin
      request = return_lag_load(k);
      request.not_before = int'(base + 1);
      offered.push_back(request);
      send(request);
    end
    wake = queue_release(quad, 4'b1111, base + 1 + RETURN_LAG_CAUSE_AT);
    wait_quiet(400, what);

    // Check the woken lanes and find the edge of the last one's return
    returned = 0;
    edges = "";
    foreach (parked[k]) begin
      model.expect_true(parked[k].returns == 2 && parked[k].status[k] == ST_DONE,
                        $sformatf("%s: woken %s returned %0d times, lane %0d %s", what, parked[k].describe(), parked[k].returns, k, status_name(parked[k].status[k])));
      edges = {edges, $sformatf(" E+%0d", parked[k].last_return_cycle - wake.at_edge)};
      if (parked[k].last_return_cycle > returned)
        returned = parked[k].last_return_cycle;
    end
    model.expect_true(wake.at_edge > offered[0].accept_cycle, $sformatf("%s: release at edge %0d before the stream began", what, wake.at_edge));
    note($sformatf("%s: release at edge E = %0d, woken lanes returned at%s", what, wake.at_edge, edges));
    return_lag_judge(what, $sformatf("wake%0d", banks), offered, returned);
  endtask

  // Put two-lane PIXEL loads of non-uniform pixels in the first banks among QUAD loads accepted every cycle.
  task automatic return_lag_pixel(int banks);
    string what;
    string edges;
    lsu_request request;
    lsu_request reads[$];
    lsu_request offered[$];
    longint base;
    longint start;
    longint returned;

    what = $sformatf("PIXEL loads in %0d banks", banks);
    note($sformatf("%s: two-lane PIXEL loads on quad %0d in place of QUAD loads of row %0d", what, RETURN_LAG_PIXEL_QUAD, RETURN_LAG_ROW));
    wait_quiet(200, what);
    wait_cycles(10);
    void'(model.judge_latency($sformatf("before %s", what)));

    // Offer the loads back to back, the PIXEL loads about 20 in
    @(posedge clk);
    base = cycle;
    for (int k = 0; k < RETURN_LAG_LOADS; k++) begin
      if (k >= RETURN_LAG_CAUSE_AT && k < RETURN_LAG_CAUSE_AT + banks) begin
        int p;
        p = quad_pixel(RETURN_LAG_PIXEL_QUAD, k - RETURN_LAG_CAUSE_AT);
        request = make_request(OP_LOAD, SHAPE_PIXEL, p % 32, p / 32, 4'b0011);
        request.sample[0] = 0;
        request.sample[1] = 1;
        reads.push_back(request);
      end
      else
        request = return_lag_load(k);
      request.not_before = int'(base + 1);
      offered.push_back(request);
      send(request);
    end
    wait_quiet(400, what);

    // Check that the PIXEL loads were accepted at consecutive edges and find the edge of the last return
    start = reads[0].accept_cycle;
    returned = 0;
    edges = "";
    foreach (reads[k]) begin
      model.expect_true(reads[k].accept_cycle == start + k,
                        $sformatf("%s: PIXEL load %0d accepted at A+%0d, A+%0d intended", what, k, reads[k].accept_cycle - start, k));
      model.expect_true(reads[k].status[0] == ST_DONE && reads[k].status[1] == ST_DONE && reads[k].extra_cycles == 1,
                        $sformatf("%s: %s ended %s and %s with %0d extra bank cycles, done and one expected", what, reads[k].describe(),
                                  status_name(reads[k].status[0]), status_name(reads[k].status[1]), reads[k].extra_cycles));
      edges = {edges, $sformatf(" A+%0d", reads[k].last_return_cycle - start)};
      if (reads[k].last_return_cycle > returned)
        returned = reads[k].last_return_cycle;
    end
    note($sformatf("%s: accepted from edge A = %0d, returned at%s", what, start, edges));
    return_lag_judge(what, $sformatf("pixel%0d", banks), offered, returned);
  endtask

  // Hold a return-lag case to the bound, its QUAD loads with no cause counted to the uncontended latency,
  // and its stream to one acceptance a cycle once the causes have returned
  function automatic void return_lag_judge(string what, string figure, lsu_request offered[$], longint returned);
    int over;
    int plain;
    int slow;
    int after;
    int stops;
    int late_stops;
    longint plain_max;
    longint after_max;
    longint late_first;
    string first_after;

    void'(model.judge_latency(what));

    // Check every QUAD load whose bound counts no cause
    over = 0;
    plain = 0;
    slow = 0;
    after = 0;
    plain_max = 0;
    after_max = 0;
    first_after = "";
    foreach (offered[k]) begin
      lsu_request load;
      longint latency;
      int bound;
      string detail;
      load = offered[k];
      model.expect_true(load.finished && load.returns == 1, $sformatf("%s: %s returned %0d times", what, load.describe(), load.returns));
      latency = load.first_return_cycle - load.accept_cycle;
      bound = model.latency_bound(load, detail);
      if (latency > bound)
        over++;
      if (load.shape != SHAPE_QUAD)
        continue;
      if (load.accept_cycle > returned) begin
        after++;
        if (after <= 6)
          first_after = {first_after, $sformatf(" %0d", latency)};
      end
      if (bound != LOAD_LATENCY)
        continue;
      plain++;
      if (latency > plain_max)
        plain_max = latency;
      if (load.accept_cycle > returned && latency > after_max)
        after_max = latency;
      model.checks++;
      if (latency != UNCONTENDED_LATENCY) begin
        slow++;
        if (slow <= 3)
          model.fail($sformatf("%s: %s accepted at %0d returned after %0d cycles with no cause counted, %0d required (%s)",
                               what, load.describe(), load.accept_cycle, latency, UNCONTENDED_LATENCY, detail));
      end
    end
    if (slow > 3)
      model.fail($sformatf("%s: %0d more loads with no cause counted returned after other than %0d cycles", what, slow - 3, UNCONTENDED_LATENCY));
    model.expect_true(after >= RETURN_LAG_AFTER,
                      $sformatf("%s: only %0d QUAD loads accepted after the causes returned at edge %0d, %0d wanted", what, after, returned, RETURN_LAG_AFTER));

    // Count the edges without an acceptance, in all and after the causes returned
    stops = 0;
    late_stops = 0;
    late_first = 0;
    for (int k = 1; k < offered.size(); k++) begin
      longint from;
      stops += int'(offered[k].accept_cycle - offered[k - 1].accept_cycle - 1);
      from = offered[k - 1].accept_cycle > returned ? offered[k - 1].accept_cycle : returned;
      if (offered[k].accept_cycle - 1 > from) begin
        if (late_stops == 0)
          late_first = from + 1;
        late_stops += int'(offered[k].accept_cycle - 1 - from);
      end
    end
    model.expect_true(late_stops == 0,
                      $sformatf("%s: no request accepted at %0d edges after the causes returned at edge %0d, the first at edge %0d, one a cycle required",
                                what, late_stops, returned, late_first));

    note($sformatf("%s: %0d QUAD loads with no cause counted, latency at most %0d, and %0d after the causes returned at edge %0d",
                   what, plain, plain_max, after_max, returned));
    note($sformatf("%s: first loads after the causes returned took%s cycles, %0d loads over the bound, %0d slower than %0d",
                   what, first_after, over, slow, UNCONTENDED_LATENCY));
    note($sformatf("%s: %0d requests accepted with %0d request-port stops, %0d after the causes returned",
                   what, offered.size(), stops, late_stops));
    $display("FIGURE %s_load_latency_max %0d", figure, plain_max);
    $display("FIGURE %s_req_stops %0d", figure, stops);
  endfunction

  task automatic test_order();
    lsu_request request;
    lsu_request first_store;
    lsu_request second_store;
    issue_record record;
    lsu_request retry_set[$];
    release_item release_point;
    int idle_count;
    int retry_count;

    note("raster issue, tickets and release");
    for (int k = 0; k < 3; k++)
      record = queue_issue(5, 4'b1111);
    record = queue_issue(5, 4'b0101);
    wait_ticket(record);
    void'(queue_release(5, 4'b0011));
    wait_cycles(4);
    record = queue_issue(5, 4'b1010);
    wait_ticket(record);
    run_request(quad_request(OP_STORE, 5, 4'b1111));
    request = quad_request(OP_LOAD, 5, 4'b1111);
    pick_known_samples(request);
    run_request(request);

    note("replay: a younger fragment parks until the older one is released");
    record = queue_issue(6, 4'b1111);
    record = queue_issue(6, 4'b1111);
    wait_ticket(record);
    second_store = quad_request(OP_STORE, 6, 4'b1111);
    for (int i = 0; i < 4; i++)
      second_store.ticket[i] = 1;
    send(second_store);
    wait_cycles(20);
    model.expect_true(second_store.returns == 1 && !second_store.finished, "replay: the younger fragment's store did not park");
    first_store = quad_request(OP_STORE, 6, 4'b1111);
    run_request(first_store);
    request = quad_request(OP_LOAD, 6, 4'b1111);
    request.sample = first_store.sample;
    run_request(request);
    void'(queue_release(6, 4'b1111));
    wait_request(second_store, 100);
    request = quad_request(OP_LOAD, 6, 4'b1111);
    request.sample = second_store.sample;
    run_request(request);
    model.expect_true(request.ticket[0] == 1, "replay: head did not advance");

    note("retry with the replay queue full, then reissue in program order");
    for (int q = 32; q < 32 + REPLAY_DEPTH + 2; q++) begin
      record = queue_issue(q, 4'b0001);
      record = queue_issue(q, 4'b0001);
    end
    wait_ticket(record);
    for (int q = 32; q < 32 + REPLAY_DEPTH + 2; q++) begin
      request = quad_request(OP_STORE, q, 4'b0001);
      request.ticket[0] = 1;
      retry_set.push_back(request);
      send(request);
    end
    wait_cycles(40);
    idle_count = 0;
    retry_count = 0;
    foreach (retry_set[k]) begin
      if (retry_set[k].returns == 1 && !retry_set[k].finished)
        idle_count++;
      if (retry_set[k].finished && retry_set[k].status[0] == ST_RETRY)
        retry_count++;
    end
    model.expect_true(idle_count == REPLAY_DEPTH && retry_count == 2,
                      $sformatf("queue full: %0d parked and %0d retried, expected %0d and 2", idle_count, retry_count, REPLAY_DEPTH));
    void'(queue_release(32, 4'b0001));
    wait_request(retry_set[0], 100);
    for (int k = REPLAY_DEPTH; k < REPLAY_DEPTH + 2; k++) begin
      if (!retry_set[k].finished || retry_set[k].status[0] != ST_RETRY)
        continue;
      request = quad_request(OP_STORE, 32 + k, 4'b0001);
      request.ticket[0] = 1;
      request.sample[0] = retry_set[k].sample[0];
      request.data[0] = retry_set[k].data[0];
      retry_set[k] = request;
      send(request);
      wait_cycles(20);
    end
    for (int q = 33; q < 32 + REPLAY_DEPTH + 2; q++)
      void'(queue_release(q, 4'b0001));
    wait_quiet(200, "retry set");
    for (int k = REPLAY_DEPTH; k < REPLAY_DEPTH + 2; k++) begin
      if (retry_set[k].status[0] != ST_RETRY)
        continue;
      request = quad_request(OP_STORE, 32 + k, 4'b0001);
      request.sample[0] = retry_set[k].sample[0];
      request.data[0] = retry_set[k].data[0];
      run_request(request);
    end
    for (int q = 32; q < 32 + REPLAY_DEPTH + 2; q++) begin
      request = quad_request(OP_LOAD, q, 4'b0001);
      pick_known_samples(request);
      send(request);
    end
    wait_quiet(200, "retry loads");

    note("error: ticket not in flight, reserved operation, no lanes");
    run_request(quad_request(OP_LOAD, 250, 4'b1111));
    record = queue_issue(7, 4'b0011);
    wait_ticket(record);
    request = quad_request(OP_STORE, 7, 4'b1111);
    request.ticket[1] = 3;
    run_request(request);
    request = quad_request(OP_RESERVED, 5, 4'b1011);
    run_request(request);
    request = quad_request(OP_LOAD, 5, 4'b0000);
    run_request(request);
    request = make_request(OP_LOAD, SHAPE_ROW, 9, 31, 4'b1111);
    run_request(request);

    note("R1: eight back-to-back issues to one quad");
    for (int k = 0; k < 8; k++)
      record = queue_issue(60, 4'b1111);
    begin
      issue_record blocked;
      issue_record behind;
      blocked = record;
      behind = queue_issue(61, 4'b1111);
      wait_cycles(60);
      model.expect_true(!blocked.ticketed, "R1: the eighth issue to a quad got a ticket with seven in flight");
      model.expect_true(!behind.ticketed, "R1: an issue behind a waiting one got its ticket first");
      release_point = queue_release(60, 4'b1111);
      wait_ticket(behind, 100);
      model.expect_true(blocked.ticketed && blocked.ticket_cycle > release_point.at_edge, "R1: the eighth ticket came before the release");
      model.expect_true(blocked.tickets == 12'o7777, $sformatf("R1: eighth tickets %o, expected 7777", blocked.tickets));
    end
    for (int k = 0; k < 7; k++)
      void'(queue_release(60, 4'b1111));
    void'(queue_release(61, 4'b1111));
    wait_quiet(100, "R1 releases");

    note("R2: a release in each cycle around a park");
    for (int offset = -3; offset <= 6; offset++) begin
      int quad;
      lsu_request store;
      release_item item;
      quad = 80 + offset + 3;
      record = queue_issue(quad, 4'b1111);
      record = queue_issue(quad, 4'b1111);
      wait_ticket(record);
      wait_quiet(50, "R2 setup");
      @(posedge clk);
      store = quad_request(OP_STORE, quad, 4'b1111);
      for (int i = 0; i < 4; i++)
        store.ticket[i] = model.head[quad_pixel(quad, i)] + 1;
      store.not_before = int'(cycle) + 4;
      send(store);
      item = queue_release(quad, 4'b1111, cycle + 4 + offset);
      wait_request(store, 100);
      note($sformatf("R2: release %0d cycles after the request, status %b", item.at_edge - store.accept_cycle,
                     {2'(store.status[3]), 2'(store.status[2]), 2'(store.status[1]), 2'(store.status[0])}));
      for (int i = 0; i < 4; i++)
        model.expect_true(store.status[i] == ST_DONE, $sformatf("R2: store lane %0d with the release %0d cycles after it ended %s", i, offset, status_name(store.status[i])));
      request = quad_request(OP_LOAD, quad, 4'b1111);
      request.sample = store.sample;
      run_request(request);
      void'(queue_release(quad, 4'b1111));
    end

    replay_lane_order();
    replay_queue_fill();

    note("ticket wrap");
    for (int round = 0; round < 10; round++) begin
      record = queue_issue(70, 4'b1111);
      wait_ticket(record);
      run_request(quad_request(OP_STORE, 70, 4'b1111));
      request = quad_request(OP_LOAD, 70, 4'b1111);
      pick_known_samples(request);
      run_request(request);
      void'(queue_release(70, 4'b1111));
    end
    for (int k = 0; k < 7; k++)
      record = queue_issue(71, 4'b1111);
    wait_ticket(record);
    for (int k = 0; k < 5; k++)
      void'(queue_release(71, 4'b1111));
    for (int k = 0; k < 5; k++)
      record = queue_issue(71, 4'b1111);
    wait_ticket(record);
    model.expect_true(record.tickets[2:0] == 3'd3, $sformatf("ticket wrap: eleventh ticket %0d, expected 3", record.tickets[2:0]));
    request = quad_request(OP_STORE, 71, 4'b1111);
    run_request(request);
    request = quad_request(OP_LOAD, 71, 4'b1111);
    for (int i = 0; i < 4; i++)
      request.ticket[i] = 3'd4;
    run_request(request);
    wait_quiet(100, "ticket wrap");

    issue_release_meeting();
    full_queue_meeting();
    same_fragment_meeting();
    reused_entry_meeting();
    replay_two_behind();
    tickets_everywhere();
  endtask

  // Build a PIXEL store whose lanes all write one sample, for the fragment after the oldest.
  function automatic lsu_request younger_pixel_store(int pixel, bit [3:0] lane_en);
    lsu_request store;
    store = make_request(OP_STORE, SHAPE_PIXEL, pixel % 32, pixel / 32, lane_en);
    for (int i = 0; i < 4; i++) begin
      store.sample[i] = store.sample[0];
      store.ticket[i] = model.head[pixel] + 1;
    end
    return store;
  endfunction

  // Load the sample that a PIXEL store wrote, so that the model compares the last lane's data.
  task automatic load_stored_sample(lsu_request store);
    lsu_request request;
    request = make_request(OP_LOAD, SHAPE_PIXEL, store.x, store.y, 4'b0001);
    request.sample[0] = store.sample[0];
    run_request(request);
    model.expect_true(request.status[0] == ST_DONE && model.known[store.pixel[0]][store.sample[0]],
                      $sformatf("%s: stored sample not loaded", store.describe()));
  endtask

  // Send a PIXEL store to each bank's pixel of the quads around centre, with a release swept from one cycle
  // before its earliest issue to five after, and check every lane and the stored sample
  task automatic pixel_store_sweep(int centre, bit [3:0] lane_en);
    lsu_request store;
    for (int offset = -1; offset <= 5; offset++)
      for (int bank = 0; bank < 4; bank++) begin
        int quad;
        quad = centre + offset;
        @(posedge clk);
        store = younger_pixel_store(quad_pixel(quad, bank), lane_en);
        store.not_before = int'(cycle) + 4;
        send(store);
        void'(queue_release(quad, 4'b0001 << bank, cycle + 4 + offset));
        wait_request(store, 100);
        for (int i = 0; i < 4; i++)
          if (lane_en[i])
            model.expect_true(store.status[i] == ST_DONE, $sformatf("replay queue: %s lane %0d ended %s", store.describe(), i, status_name(store.status[i])));
        load_stored_sample(store);
      end
  endtask

  task automatic replay_lane_order();
    issue_record record;
    lsu_request store;
    note("two lanes of a parked PIXEL store on one sample, in every bank");
    void'(queue_issue(152, 4'b1111));
    record = queue_issue(152, 4'b1111);
    wait_ticket(record);
    wait_quiet(100, "lane order setup");
    for (int bank = 0; bank < 4; bank++) begin
      store = younger_pixel_store(quad_pixel(152, bank), 4'b0011);
      send(store);
      wait_cycles(30);
      model.expect_true(store.returns == 1 && !store.finished, $sformatf("lane order: %s did not park", store.describe()));
      void'(queue_release(152, 4'b0001 << bank));
      wait_request(store, 100);
      load_stored_sample(store);
    end
  endtask

  task automatic replay_queue_fill();
    lsu_request parked[$];
    lsu_request request;
    lsu_request store;
    issue_record record;
    int wake_order [7] = '{3, 6, 0, 5, 1, 4, 2};

    note("seven mixed lanes parked in every bank's replay queue");
    for (int q = 144; q < 151; q++) begin
      void'(queue_issue(q, 4'b1111));
      record = queue_issue(q, 4'b1111);
    end
    for (int q = 160; q < 175; q++) begin
      void'(queue_issue(q, 4'b1111));
      record = queue_issue(q, 4'b1111);
    end
    wait_ticket(record);
    for (int q = 144; q < 151; q++)
      send(quad_request(OP_STORE, q, 4'b1111));
    wait_quiet(200, "replay queue setup");
    for (int k = 0; k < 7; k++) begin
      request = quad_request(k == 1 || k == 4 || k == 6 ? OP_LOAD : OP_STORE, 144 + k, 4'b1111);
      for (int i = 0; i < 4; i++)
        request.ticket[i] = model.head[request.pixel[i]] + 1;
      if (request.op == OP_LOAD)
        pick_known_samples(request);
      parked.push_back(request);
      send(request);
    end
    wait_cycles(40);
    foreach (parked[k])
      model.expect_true(parked[k].returns == 1 && !parked[k].finished, $sformatf("replay queue: %s did not park", parked[k].describe()));

    note("three-lane PIXEL stores behind them, with a release in each cycle of their beats");
    pixel_store_sweep(161, 4'b0111);

    // Park lane 0 in entry 7 while lane 1, the last writer of the sample, waits behind it (Order at one pixel)
    note("two-lane PIXEL stores on one sample behind them, with a release in each cycle of their beats");
    pixel_store_sweep(169, 4'b0011);

    note("seven parked lanes in every bank woken out of order");
    foreach (wake_order[k])
      void'(queue_release(144 + wake_order[k], 4'b1111, cycle + 3 * k));
    wait_quiet(300, "replay queue wake-up");
    foreach (parked[k])
      for (int i = 0; i < 4; i++)
        model.expect_true(parked[k].status[i] == ST_DONE, $sformatf("replay queue: %s lane %0d ended %s", parked[k].describe(), i, status_name(parked[k].status[i])));
    for (int q = 144; q < 151; q++) begin
      request = quad_request(OP_LOAD, q, 4'b1111);
      pick_known_samples(request);
      send(request);
    end
    wait_quiet(200, "replay queue loads");
  endtask

  // Sweep a release of a quad over the cycles around an issue to it, with two and with seven fragments in flight.
  task automatic issue_release_meeting();
    issue_record record;
    issue_record meeting;
    release_item item;
    lsu_request probe;
    lsu_request newest;
    bit [2:0] expected [4];
    int in_flight;
    int quad;

    note("issue and release of one quad, the release swept around the issue");
    for (int depth = 0; depth < 2; depth++)
      for (int offset = -3; offset <= 4; offset++) begin
        in_flight = depth == 0 ? 2 : 7;
        quad = 176 + 8 * depth + offset + 3;
        for (int k = 0; k < in_flight; k++)
          record = queue_issue(quad, 4'b1111);
        wait_ticket(record);
        wait_quiet(100, "issue and release setup");
        for (int i = 0; i < 4; i++)
          expected[i] = model.head[quad_pixel(quad, i)] + 3'(in_flight);
        @(posedge clk);
        meeting = queue_issue(quad, 4'b1111, cycle + 4);
        item = queue_release(quad, 4'b1111, cycle + 4 + offset);
        wait_ticket(meeting, 100);
        wait_quiet(100, "issue and release");
        note($sformatf("issue and release: %0d in flight, release %0d cycles after the issue, tickets %o",
                       in_flight, item.at_edge - meeting.accept_cycle, meeting.tickets));
        for (int i = 0; i < 4; i++)
          model.expect_true(meeting.tickets[3*i +: 3] == expected[i],
                            $sformatf("issue and release: quad %0d pixel %0d got ticket %0d, expected %0d", quad, i, meeting.tickets[3*i +: 3], expected[i]));

        // Probe head and count with the oldest ticket, the ticket after the newest and the newest
        probe = quad_request(OP_LOAD, quad, 4'b1111);
        run_request(probe);
        for (int i = 0; i < 4; i++)
          model.expect_true(probe.status[i] == ST_DONE, $sformatf("issue and release: load of the oldest on quad %0d lane %0d ended %s", quad, i, status_name(probe.status[i])));
        probe = quad_request(OP_LOAD, quad, 4'b1111);
        for (int i = 0; i < 4; i++)
          probe.ticket[i] = expected[i] + 1;
        run_request(probe);
        for (int i = 0; i < 4; i++)
          model.expect_true(probe.status[i] == ST_ERROR, $sformatf("issue and release: load of ticket %0d on quad %0d lane %0d ended %s", probe.ticket[i], quad, i, status_name(probe.status[i])));
        newest = quad_request(OP_STORE, quad, 4'b1111);
        for (int i = 0; i < 4; i++)
          newest.ticket[i] = expected[i];
        send(newest);
        wait_cycles(30);
        model.expect_true(newest.returns == 1 && !newest.finished, $sformatf("issue and release: store of the new fragment on quad %0d did not park", quad));
        for (int k = 0; k < in_flight - 1; k++)
          void'(queue_release(quad, 4'b1111));
        wait_request(newest, 100);
        for (int i = 0; i < 4; i++)
          model.expect_true(newest.status[i] == ST_DONE, $sformatf("issue and release: store of the new fragment on quad %0d lane %0d ended %s", quad, i, status_name(newest.status[i])));
        void'(queue_release(quad, 4'b1111));
        wait_quiet(100, "issue and release probes");
      end
  endtask

  // Fill bank 1's replay queue, then sweep the release of a lane's older fragment over the cycles around the lane.
  task automatic full_queue_meeting();
    issue_record record;
    release_item item;
    lsu_request fillers[$];
    lsu_request store;
    lsu_request reissue;
    lsu_request load;
    bit [3:0] retried;
    int quad;
    int pixel;
    bit split_seen;
    bit retry_seen;
    bit done_seen;

    note("replay queue of bank 1 full, the release of the older fragment swept around a lane");
    split_seen = 0;
    retry_seen = 0;
    done_seen = 0;
    for (int q = 200; q < 225; q++) begin
      void'(queue_issue(q, 4'b0010));
      record = queue_issue(q, 4'b0010);
    end
    wait_ticket(record);
    for (int q = 200; q < 200 + REPLAY_DEPTH; q++) begin
      store = quad_request(OP_STORE, q, 4'b0010);
      store.ticket[1] = model.head[store.pixel[1]] + 1;
      fillers.push_back(store);
      send(store);
    end
    wait_cycles(40);
    foreach (fillers[k])
      model.expect_true(fillers[k].returns == 1 && !fillers[k].finished, $sformatf("full queue: %s did not park", fillers[k].describe()));

    for (int offset = -2; offset <= 4; offset++) begin
      quad = 212 + offset;
      @(posedge clk);
      store = quad_request(OP_STORE, quad, 4'b0010);
      store.ticket[1] = model.head[store.pixel[1]] + 1;
      store.not_before = int'(cycle) + 4;
      send(store);
      item = queue_release(quad, 4'b0010, cycle + 4 + offset);
      wait_request(store, 100);
      note($sformatf("full queue: release %0d cycles after the lane, lane %s", item.at_edge - store.accept_cycle, status_name(store.status[1])));
      model.expect_true(store.returns == 1 && (store.status[1] == ST_DONE || store.status[1] == ST_RETRY),
                        $sformatf("full queue: lane with the release %0d cycles after it returned %0d times and ended %s",
                                  item.at_edge - store.accept_cycle, store.returns, status_name(store.status[1])));
      if (store.status[1] == ST_RETRY) begin
        retry_seen = 1;
        reissue = quad_request(OP_STORE, quad, 4'b0010);
        reissue.sample[1] = store.sample[1];
        reissue.data[1] = store.data[1];
        run_request(reissue);
        model.expect_true(reissue.status[1] == ST_DONE, $sformatf("full queue: reissued lane ended %s", status_name(reissue.status[1])));
      end
      else
        done_seen = 1;
      load = quad_request(OP_LOAD, quad, 4'b0010);
      load.sample[1] = store.sample[1];
      run_request(load);
      model.expect_true(load.result[1] == store.data[1], "full queue: the sample does not hold the stored data");
    end

    note("three-lane PIXEL stores against the full queue, the release swept over their beats");
    for (int offset = -2; offset <= 5; offset++) begin
      quad = 219 + offset;
      pixel = quad_pixel(quad, 1);
      @(posedge clk);
      store = make_request(OP_STORE, SHAPE_PIXEL, pixel % 32, pixel / 32, 4'b0111);
      for (int i = 0; i < 4; i++) begin
        store.sample[i] = 2'(i);
        store.ticket[i] = model.head[pixel] + 1;
      end
      store.not_before = int'(cycle) + 4;
      send(store);
      item = queue_release(quad, 4'b0010, cycle + 4 + offset);
      wait_request(store, 100);
      note($sformatf("full queue: release %0d cycles after the PIXEL store, lanes %s %s %s", item.at_edge - store.accept_cycle,
                     status_name(store.status[0]), status_name(store.status[1]), status_name(store.status[2])));
      model.expect_true(store.returns == 1, $sformatf("full queue: PIXEL store returned %0d times", store.returns));
      retried = 0;
      for (int i = 0; i < 3; i++) begin
        model.expect_true(store.status[i] == ST_DONE || store.status[i] == ST_RETRY,
                          $sformatf("full queue: PIXEL store lane %0d ended %s", i, status_name(store.status[i])));
        if (store.status[i] == ST_RETRY)
          retried[i] = 1;
        for (int j = i + 1; j < 3; j++)
          if (store.status[i] == ST_RETRY && store.status[j] == ST_DONE)
            split_seen = 1;
      end

      // Send the retried lanes again, now for the oldest fragment
      if (retried != 0) begin
        reissue = make_request(OP_STORE, SHAPE_PIXEL, pixel % 32, pixel / 32, retried);
        reissue.sample = store.sample;
        reissue.data = store.data;
        run_request(reissue);
        for (int i = 0; i < 3; i++)
          if (retried[i])
            model.expect_true(reissue.status[i] == ST_DONE, $sformatf("full queue: reissued lane %0d ended %s", i, status_name(reissue.status[i])));
      end
      load = pixel_load(pixel % 32, pixel / 32);
      run_request(load);
      for (int i = 0; i < 3; i++)
        model.expect_true(load.result[i] == store.data[i], $sformatf("full queue: sample %0d does not hold lane %0d's data", i, i));
    end
    model.expect_true(retry_seen && done_seen, "full queue: the release sweep did not give both done and retry");
    model.expect_true(split_seen, "full queue: no release fell between a retried lane and a later lane of its PIXEL store");

    // Wake the lanes that filled the queue, then release every fragment left
    for (int q = 200; q < 200 + REPLAY_DEPTH; q++)
      void'(queue_release(q, 4'b0010));
    wait_quiet(300, "full queue wake-up");
    foreach (fillers[k])
      model.expect_true(fillers[k].status[1] == ST_DONE, $sformatf("full queue: %s ended %s", fillers[k].describe(), status_name(fillers[k].status[1])));
    for (int q = 200; q < 225; q++)
      void'(queue_release(q, 4'b0010));
    wait_quiet(100, "full queue releases");
  endtask

  // Send a store and a load of one fragment to one quad back to back, first at the head and then parked.
  task automatic same_fragment_meeting();
    issue_record record;
    lsu_request store;
    lsu_request load;
    note("a store and a load of one fragment on one quad in flight together");
    void'(queue_issue(226, 4'b1111));
    record = queue_issue(226, 4'b1111);
    wait_ticket(record);
    for (int parked = 0; parked < 2; parked++) begin
      store = quad_request(OP_STORE, 226, 4'b1111);
      load = quad_request(OP_LOAD, 226, 4'b1111);
      load.sample = store.sample;
      if (parked)
        for (int i = 0; i < 4; i++) begin
          store.ticket[i] = store.ticket[i] + 1;
          load.ticket[i] = store.ticket[i];
        end
      send(store);
      send(load);
      if (parked) begin
        wait_cycles(30);
        model.expect_true(store.returns == 1 && !store.finished && load.returns == 1 && !load.finished,
                          "same fragment: store and load of the younger fragment did not park");
        void'(queue_release(226, 4'b1111));
      end
      wait_request(store, 100);
      wait_request(load, 100);
      for (int i = 0; i < 4; i++)
        model.expect_true(load.status[i] == ST_DONE && load.result[i] == store.data[i],
                          $sformatf("same fragment%s: load lane %0d ended %s without the data stored ahead of it",
                                    parked ? ", parked" : "", i, status_name(load.status[i])));
    end
    void'(queue_release(226, 4'b1111));
    wait_quiet(100, "same fragment");
  endtask

  // Make a QUAD store whose tickets lie the given number of fragments behind each pixel's oldest
  function automatic lsu_request store_behind(int quad, int behind);
    lsu_request request;
    request = quad_request(OP_STORE, quad, 4'b1111);
    for (int i = 0; i < 4; i++)
      request.ticket[i] = model.head[request.pixel[i]] + behind;
    return request;
  endfunction

  // Park a store and then a load of one fragment on one quad, the load in a replay entry below the store's.
  task automatic reused_entry_meeting();
    issue_record record;
    lsu_request fillers[$];
    lsu_request request;
    lsu_request store;
    lsu_request load;

    note("store and load of one fragment parked, the load in a lower replay entry than the store");
    for (int q = 228; q < 233; q++) begin
      void'(queue_issue(q, 4'b1111));
      record = queue_issue(q, 4'b1111);
    end
    wait_ticket(record);
    wait_quiet(100, "reused entry setup");

    // Fill entries 0 to 3 of every bank, then park the store in entry 4
    for (int q = 228; q < 232; q++) begin
      request = store_behind(q, 1);
      fillers.push_back(request);
      send(request);
    end
    store = store_behind(232, 1);
    send(store);
    wait_cycles(30);
    foreach (fillers[k])
      model.expect_true(fillers[k].returns == 1 && !fillers[k].finished, $sformatf("reused entry: %s did not park", fillers[k].describe()));
    model.expect_true(store.returns == 1 && !store.finished, "reused entry: the store did not park");

    // Free entry 1, which the load then takes
    void'(queue_release(229, 4'b1111));
    wait_request(fillers[1], 100);
    load = quad_request(OP_LOAD, 232, 4'b1111);
    load.sample = store.sample;
    load.ticket = store.ticket;
    send(load);
    wait_cycles(30);
    model.expect_true(load.returns == 1 && !load.finished, "reused entry: the load did not park");

    // Wake both with one release, which must perform the store first (Meeting requests)
    void'(queue_release(232, 4'b1111));
    wait_request(store, 100);
    wait_request(load, 100);
    for (int i = 0; i < 4; i++)
      model.expect_true(load.status[i] == ST_DONE && load.result[i] == store.data[i],
                        $sformatf("reused entry: load lane %0d ended %s without the data stored ahead of it", i, status_name(load.status[i])));

    // Wake the other lanes, then release every fragment
    for (int q = 228; q < 232; q++)
      if (q != 229)
        void'(queue_release(q, 4'b1111));
    wait_quiet(200, "reused entry wake-up");
    for (int q = 228; q < 233; q++)
      void'(queue_release(q, 4'b1111));
    wait_quiet(100, "reused entry releases");
  endtask

  // Park seven QUAD stores two fragments behind the oldest, so that every bank holds them in entries 0 to 6.
  task automatic replay_two_behind();
    issue_record record;
    lsu_request parked[$];
    lsu_request request;

    note("seven lanes parked two fragments behind the oldest in every bank");
    for (int q = 234; q < 241; q++)
      for (int k = 0; k < 3; k++)
        record = queue_issue(q, 4'b1111);
    wait_ticket(record);
    wait_quiet(100, "two behind setup");
    for (int q = 234; q < 241; q++) begin
      request = store_behind(q, 2);
      parked.push_back(request);
      send(request);
    end
    wait_cycles(40);
    foreach (parked[k])
      model.expect_true(parked[k].returns == 1 && !parked[k].finished, $sformatf("two behind: %s did not park", parked[k].describe()));

    // Release once, which leaves every lane one behind the oldest (Raster order)
    for (int q = 234; q < 241; q++)
      void'(queue_release(q, 4'b1111));
    wait_cycles(40);
    foreach (parked[k])
      model.expect_true(!parked[k].finished, $sformatf("two behind: %s returned after one release", parked[k].describe()));

    note("second release of each quad wakes its lanes");
    for (int q = 234; q < 241; q++)
      void'(queue_release(q, 4'b1111));
    wait_quiet(200, "two behind wake-up");
    foreach (parked[k])
      for (int i = 0; i < 4; i++)
        model.expect_true(parked[k].status[i] == ST_DONE, $sformatf("two behind: %s lane %0d ended %s", parked[k].describe(), i, status_name(parked[k].status[i])));
    foreach (parked[k]) begin
      request = quad_request(OP_LOAD, 234 + k, 4'b1111);
      request.sample = parked[k].sample;
      run_request(request);
      for (int i = 0; i < 4; i++)
        model.expect_true(request.result[i] == parked[k].data[i], $sformatf("two behind: quad %0d lane %0d lost its woken store", 234 + k, i));
    end
    for (int q = 234; q < 241; q++)
      void'(queue_release(q, 4'b1111));
    wait_quiet(100, "two behind releases");
  endtask

  // Issue to every quad with room, release one quad, and issue again, so that every pixel's ticket is compared.
  task automatic tickets_everywhere();
    issue_record record;
    note("tickets of every pixel around a release");
    for (int round = 0; round < 2; round++) begin
      for (int q = 0; q < 256; q++) begin
        bit room;
        room = 1;
        for (int i = 0; i < 4; i++)
          if (model.count[quad_pixel(q, i)] + issues_pending(quad_pixel(q, i)) > 5)
            room = 0;
        if (room)
          record = queue_issue(q, 4'b1111);
      end
      wait_ticket(record, 1200);
      if (round == 0) begin
        for (int k = 0; k < 3; k++)
          record = queue_issue(120, 4'b1111);
        wait_ticket(record);
        void'(queue_release(120, 4'b1111));
        wait_cycles(6);

        // Release the oldest fragment of every pixel, so that the next round's tickets follow a release in every row (Raster issue and release)
        for (int q = 0; q < 256; q++) begin
          bit [3:0] covered;
          covered = 0;
          for (int i = 0; i < 4; i++)
            covered[i] = model.count[quad_pixel(q, i)] != 0;
          if (covered != 0)
            void'(queue_release(q, covered));
        end
        wait_quiet(400, "release of every pixel");
      end
    end
    wait_quiet(100, "tickets of every pixel");
  endtask

  task automatic test_tile();
    tile_item items[$];
    lsu_request request;
    bit [127:0] uniform_value;
    bit [127:0] tile_value;
    bit [255:0] beat;
    int index;
    int both_valid;
    longint requests_before;
    longint tiles_before;
    lsu_request shared_requests[$];
    tile_item shared_tiles[$];

    note("tile writes and reads with back-pressure and command gaps");
    tile_ready_percent = 40;
    for (int k = 0; k < 64; k++)
      items.push_back(queue_tile(1, tile_index(2 * (k % 16), k / 16, k / 4), {rng.word(), rng.word()}, cycle + rng.below(3 * k + 1)));
    for (int k = 0; k < 64; k++)
      items.push_back(queue_tile(0, tile_index(2 * (k % 16), k / 16, k / 4), 256'h0, cycle + 100 + rng.below(2 * k + 1)));
    wait_quiet(1000, "tile reads");
    tile_ready_percent = 10;
    for (int k = 0; k < 32; k++)
      void'(queue_tile(0, tile_index(2 * (k % 16), k / 16, k / 4), 256'h0));
    wait_quiet(1500, "tile reads held");

    note("tile writes offered while eight reads are counted");
    tile_ready_percent = 0;
    for (int k = 32; k < 40; k++)
      void'(queue_tile(0, tile_index(2 * (k % 16), k / 16, k / 4), 256'h0));
    for (int k = 0; k < 4; k++)
      void'(queue_tile(1, tile_index(2 * k, 3, k % 4), {rng.word(), rng.word()}));
    wait_quiet(1000, "tile writes behind eight reads");
    note($sformatf("eight reads counted in %0d cycles", tile_full_cycles));
    model.expect_true(tile_full_cycles >= 20, $sformatf("eight tile reads counted in only %0d cycles", tile_full_cycles));
    tile_ready_percent = 100;

    note("requests read what the tile port wrote");
    issue_quads(0, 64, 4'b1111);
    for (int k = 0; k < 8; k++) begin
      request = quad_request(OP_LOAD, k, 4'b1111);
      pick_known_samples(request);
      send(request);
    end
    wait_quiet(200, "loads of tile data");
    for (int k = 0; k < 8; k++)
      send(quad_request(OP_STORE, 16 + k, 4'b1111));
    wait_quiet(200, "stores before tile reads");
    for (int k = 0; k < 8; k++)
      for (int s = 0; s < 4; s++)
        void'(queue_tile(0, tile_index(2 * k, 2, s), 256'h0));
    wait_quiet(300, "tile reads of stored data");

    note("R6: STORE_PIXEL, one tile write, then every sample");
    request = make_request(OP_STORE_PIXEL, SHAPE_PIXEL, 10, 6, 4'b0001);
    run_request(request);
    uniform_value = request.data[0];
    request = make_request(OP_STORE_PIXEL, SHAPE_PIXEL, 11, 6, 4'b0001);
    run_request(request);
    index = tile_index(10, 6, 2);
    beat = {rng.word(), rng.word()};
    tile_value = beat[127:0];
    void'(queue_tile(1, index, beat));
    void'(queue_tile(0, index, 256'h0));
    wait_quiet(200, "R6 tile beat");
    request = pixel_load(10, 6);
    run_request(request);
    model.expect_true(model.known[pixel_at(10, 6)][1] && model.mem[pixel_at(10, 6)][1] == uniform_value && model.mem[pixel_at(10, 6)][2] == tile_value,
                      "R6: model lost track of the uniform value");
    run_request(pixel_load(11, 6));

    note("tile read of a uniform pixel");
    request = make_request(OP_STORE_PIXEL, SHAPE_QUAD, 12, 6, 4'b1111);
    run_request(request);
    for (int s = 0; s < 4; s++) begin
      void'(queue_tile(0, tile_index(12, 6, s), 256'h0));
      void'(queue_tile(0, tile_index(12, 7, s), 256'h0));
    end
    wait_quiet(200, "uniform tile reads");

    note("requests and tile commands waiting together");
    requests_before = req_accepts;
    tiles_before = tile_accepts;
    both_valid = 0;
    for (int k = 0; k < 120; k++) begin
      request = quad_request(OP_LOAD, 32 + k % 32, 4'b1111);
      shared_requests.push_back(request);
      send(request);
      shared_tiles.push_back(queue_tile(k % 2, tile_index(2 * (k % 16), 24 + (k / 16) % 8, k % 4), {rng.word(), rng.word()}));
    end
    wait_quiet(800, "shared banks");
    note($sformatf("shared banks: %0d requests and %0d tile commands accepted", req_accepts - requests_before, tile_accepts - tiles_before));
    shared_turns(shared_requests, shared_tiles);

    note("request store and tile write on one sample at once");
    request = make_request(OP_STORE, SHAPE_PIXEL, 14, 6, 4'b0001);
    request.sample[0] = 0;
    beat = {rng.word(), rng.word()};
    send(request);
    void'(queue_tile(1, tile_index(14, 6, 0), beat));
    wait_quiet(200, "collision");
    model.known[pixel_at(14, 6)][0] = 0;
    void'(queue_tile(0, tile_index(14, 6, 0), 256'h0));
    wait_quiet(200, "collision read");
    model.expect_true(last_tile_response[127:0] == request.data[0] || last_tile_response[127:0] == beat[127:0],
                      "collision: the sample holds neither the store nor the tile data");
    model.mem[pixel_at(14, 6)][0] = last_tile_response[127:0];
    model.known[pixel_at(14, 6)][0] = 1;
    request = make_request(OP_LOAD, SHAPE_PIXEL, 14, 6, 4'b0001);
    request.sample[0] = 0;
    run_request(request);

    tile_meetings();
  endtask

  // Count the longest run of acceptances of one port while the other port still had commands on offer.
  task automatic shared_turns(lsu_request requests[$], tile_item tiles[$]);
    longint first_edge;
    longint last_edge;
    bit request_at [longint];
    bit tile_at [longint];
    int request_run;
    int tile_run;
    int request_longest;
    int tile_longest;
    first_edge = requests[0].accept_cycle < tiles[0].at_edge ? requests[0].accept_cycle : tiles[0].at_edge;
    last_edge = requests[requests.size() - 1].accept_cycle;
    if (tiles[tiles.size() - 1].at_edge < last_edge)
      last_edge = tiles[tiles.size() - 1].at_edge;
    foreach (requests[k])
      request_at[requests[k].accept_cycle] = 1;
    foreach (tiles[k])
      tile_at[tiles[k].at_edge] = 1;
    request_run = 0;
    tile_run = 0;
    request_longest = 0;
    tile_longest = 0;
    for (longint edge_index = first_edge; edge_index <= last_edge; edge_index++) begin
      if (tile_at.exists(edge_index))
        request_run = 0;
      else if (request_at.exists(edge_index))
        request_run++;
      if (request_at.exists(edge_index))
        tile_run = 0;
      else if (tile_at.exists(edge_index))
        tile_run++;
      if (request_run > request_longest)
        request_longest = request_run;
      if (tile_run > tile_longest)
        tile_longest = tile_run;
    end
    note($sformatf("shared banks: at most %0d requests in a row and %0d tile commands in a row over edges %0d to %0d",
                   request_longest, tile_longest, first_edge, last_edge));

    // The banks alternate, and one more command may wait in a port register.
    model.expect_true(request_longest <= 2 && tile_longest <= 2,
                      $sformatf("shared banks: %0d requests or %0d tile commands accepted in a row while the other port waited", request_longest, tile_longest));
  endtask

  task automatic tile_meetings();
    lsu_request request;
    lsu_request load;
    tile_item item;
    bit [255:0] old_beat;
    bit [255:0] beat;
    bit [255:0] second_beat;
    bit [127:0] uniform_value;
    bit [127:0] observed;
    int index;
    int last;
    int p;

    note("tile read and request store on one sample at once");
    old_beat = {rng.word(), rng.word()};
    index = tile_index(16, 6, 0);
    void'(queue_tile(1, index, old_beat));
    wait_quiet(200, "tile read setup");
    request = make_request(OP_STORE, SHAPE_PIXEL, 16, 6, 4'b0001);
    request.sample[0] = 0;
    model.known[pixel_at(16, 6)][0] = 0;
    send(request);
    item = queue_tile(0, index, 256'h0);
    wait_quiet(200, "tile read against a store");
    note($sformatf("tile read accepted %0d cycles after the store", item.at_edge - request.accept_cycle));
    model.expect_true(last_tile_response[127:0] == old_beat[127:0] || last_tile_response[127:0] == request.data[0],
                      $sformatf("tile read against a store: read %h, neither the old value %h nor the store %h",
                                last_tile_response[127:0], old_beat[127:0], request.data[0]));
    model.expect_true(last_tile_response[255:128] == old_beat[255:128], "tile read against a store: the other pixel of the beat changed");
    load = make_request(OP_LOAD, SHAPE_PIXEL, 16, 6, 4'b0001);
    load.sample[0] = 0;
    run_request(load);
    model.expect_true(load.result[0] == request.data[0], "tile read against a store: the store was lost");

    note("request load and tile write on one sample at once");
    old_beat = {rng.word(), rng.word()};
    index = tile_index(18, 6, 1);
    void'(queue_tile(1, index, old_beat));
    wait_quiet(200, "tile write setup");
    load = make_request(OP_LOAD, SHAPE_PIXEL, 18, 6, 4'b0001);
    load.sample[0] = 1;
    load.free_order = 1;
    beat = {rng.word(), rng.word()};
    send(load);
    item = queue_tile(1, index, beat);
    wait_quiet(200, "load against a tile write");
    note($sformatf("tile write accepted %0d cycles after the load", item.at_edge - load.accept_cycle));
    model.expect_true(load.result[0] == old_beat[127:0] || load.result[0] == beat[127:0],
                      $sformatf("load against a tile write: read %h, neither the old value %h nor the tile data %h",
                                load.result[0], old_beat[127:0], beat[127:0]));
    void'(queue_tile(0, index, 256'h0));
    wait_quiet(200, "tile read after the meeting");
    model.expect_true(last_tile_response == beat, "load against a tile write: the tile write was lost");

    note("STORE_PIXEL and tile write on one pixel at once");
    request = make_request(OP_STORE_PIXEL, SHAPE_PIXEL, 20, 6, 4'b0001);
    uniform_value = request.data[0];
    beat = {rng.word(), rng.word()};
    index = tile_index(20, 6, 3);
    p = pixel_at(20, 6);
    send(request);
    item = queue_tile(1, index, beat);
    wait_quiet(200, "STORE_PIXEL against a tile write");
    note($sformatf("tile write accepted %0d cycles after the STORE_PIXEL", item.at_edge - request.accept_cycle));
    model.known[p][3] = 0;
    for (int s = 0; s < 4; s++)
      void'(queue_tile(0, tile_index(20, 6, s), 256'h0));
    wait_quiet(200, "tile reads after STORE_PIXEL against a tile write");
    last = tile_response_log.size() - 1;
    for (int s = 0; s < 3; s++)
      model.expect_true(tile_response_log[last - 3 + s][127:0] == uniform_value,
                        $sformatf("STORE_PIXEL against a tile write: sample %0d read %h, expected the STORE_PIXEL value %h", s, tile_response_log[last - 3 + s][127:0], uniform_value));
    observed = tile_response_log[last][127:0];
    model.expect_true(observed == uniform_value || observed == beat[127:0],
                      $sformatf("STORE_PIXEL against a tile write: sample 3 read %h, neither %h nor %h", observed, uniform_value, beat[127:0]));
    model.expect_true(tile_response_log[last][255:128] == beat[255:128], "STORE_PIXEL against a tile write: the other pixel of the beat lost the tile data");
    model.mem[p][3] = observed;
    model.known[p][3] = 1;
    model.uniform[p] = observed == uniform_value;

    note("tile writes and reads of one beat back to back");
    index = tile_index(22, 6, 2);
    beat = {rng.word(), rng.word()};
    second_beat = {rng.word(), rng.word()};
    void'(queue_tile(1, index, beat));
    void'(queue_tile(0, index, 256'h0));
    void'(queue_tile(1, index, second_beat));
    void'(queue_tile(0, index, 256'h0));
    wait_quiet(200, "one beat back to back");
    last = tile_response_log.size() - 1;
    model.expect_true(tile_response_log[last - 1] == beat && tile_response_log[last] == second_beat,
                      "one beat back to back: the reads did not return the writes in command order");
  endtask

  task automatic test_ring();
    bit [15:0] value;
    issue_record record;
    int addresses [6] = '{8'h02, 8'h07, 8'h0D, 8'h10, 8'h80, 8'hFF};

    note("register reads after reset");
    ring_expect(REG_ID, 16'hCA15, "ID");
    ring_expect(REG_RING_STATUS, 16'h0000, "RING_STATUS");
    ring_expect(REG_MBIST_CTRL, 16'h0000, "MBIST_CTRL");
    ring_expect(REG_MBIST_FAIL_LO, 16'h0000, "MBIST_FAIL_LO");
    ring_expect(REG_MBIST_FAIL_HI, 16'h0000, "MBIST_FAIL_HI");
    ring_expect(REG_MBIST_CYCLES, 16'h0000, "MBIST_CYCLES");
    ring_expect(REG_ORDER_ERROR, 16'h0000, "ORDER_ERROR");
    foreach (addresses[k]) begin
      ring_write(addresses[k], 16'hFFFF);
      ring_expect(addresses[k], 16'h0000, "unused address");
    end
    ring_write(REG_ID, 16'h1234);
    ring_expect(REG_ID, 16'hCA15, "ID after a write");
    ring_write(REG_RING_STATUS, 16'hFFFF);
    ring_expect(REG_RING_STATUS, 16'h0000, "RING_STATUS after a write");

    note("forwarding");
    ring_forward({2'(RING_READ), 6'd1, 8'h00}, 16'h0000);
    ring_forward({2'(RING_WRITE), 6'd2, 8'h0C}, 16'h000F);
    ring_forward({2'(RING_READ), 6'd63, 8'h08}, 16'h5A5A);
    ring_forward({2'(RING_WRITE), 6'd17, 8'h08}, 16'h0001);
    ring_forward({2'(RING_RESPONSE), 6'd0, 8'h0C}, 16'hBEEF);
    ring_forward({2'(RING_RESPONSE), 6'd5, 8'h00}, 16'hCA15);
    ring_forward({2'(RING_RESERVED), 6'd0, 8'h0B}, 16'h1357);
    ring_forward({2'(RING_RESERVED), 6'd9, 8'h33}, 16'h2468);
    ring_expect(REG_MBIST_CTRL, 16'h0000, "MBIST_CTRL after a forwarded write");
    ring_expect(REG_ORDER_ERROR, 16'h0000, "ORDER_ERROR after a forwarded write");

    note("ORDER_ERROR after releases at count 0");
    record = queue_issue(100, 4'b0001);
    wait_ticket(record);
    void'(queue_release(100, 4'b0001));
    void'(queue_release(100, 4'b0001));
    void'(queue_release(101, 4'b1010));
    wait_quiet(50, "stale releases");
    ring_expect(REG_ORDER_ERROR, 16'(model.order_error), "ORDER_ERROR after stale releases");
    model.expect_true(model.order_error == 4'b1011, "ORDER_ERROR model");
    ring_write(REG_ORDER_ERROR, 16'h0002);
    model.order_error[1] = 0;
    ring_expect(REG_ORDER_ERROR, 16'(model.order_error), "ORDER_ERROR after clearing bit 1");
    ring_write(REG_ORDER_ERROR, 16'h0004);
    ring_expect(REG_ORDER_ERROR, 16'(model.order_error), "ORDER_ERROR after writing a clear bit");
    ring_write(REG_ORDER_ERROR, 16'hFFFF);
    model.order_error = 0;
    ring_expect(REG_ORDER_ERROR, 16'h0000, "ORDER_ERROR after clearing all");
    record = queue_issue(100, 4'b0001);
    wait_ticket(record);
    run_request(quad_request(OP_STORE, 100, 4'b0001));
    ring_expect(REG_ORDER_ERROR, 16'h0000, "ORDER_ERROR after a valid access");

    mbist_closing_load();
  endtask

  // Start MBIST on an idle block while a non-uniform PIXEL load is taken at the edge at which req_ready falls.
  task automatic mbist_closing_load();
    issue_record record;
    lsu_request store;
    lsu_request load;
    longint started;
    longint finished;
    longint closed_edge;
    longint close_delay;

    note("MBIST start with a PIXEL load taken at the edge at which the ports close");
    record = queue_issue(quad_of(pixel_at(6, 10)), 4'b1111);
    wait_ticket(record);
    wait_quiet(100, "closing load setup");

    // Measure the closing edge of a start at this phase of ring_clk
    model.mbist_begin();
    @(posedge ring_clk);
    #(1.0);
    started = cycle;
    mbist_start_now(closed_edge);
    close_delay = closed_edge - started;
    note($sformatf("ports closed %0d cycles after the MBIST write was queued", close_delay));
    ring_write(REG_MBIST_CTRL, 16'hFFFE);
    mbist_expect_running("closing load, write of every bit but bit 0 during the March");
    mbist_wait_done(started, finished);
    model.mbist_end();
    ring_write(REG_MBIST_CTRL, 16'h0008);
    ring_expect(REG_MBIST_CTRL, 16'h0002, "MBIST_CTRL after a write of bit 3 alone");

    store = pixel_store(6, 10);
    run_request(store);
    wait_quiet(100, "closing load store");

    // Offer the load for the closing edge alone, with everything else drained
    model.mbist_begin();
    @(posedge ring_clk);
    #(1.0);
    started = cycle;
    load = pixel_load(6, 10);
    load.not_before = int'(started + close_delay - 1);
    send(load);
    mbist_start_now(closed_edge);
    model.expect_true(closed_edge == started + close_delay,
                      $sformatf("closing load: ports closed %0d cycles after the write, %0d measured before", closed_edge - started, close_delay));
    wait_request(load, 300);
    model.expect_true(load.accept_cycle == closed_edge,
                      $sformatf("closing load: load accepted at edge %0d, the ports closed at edge %0d", load.accept_cycle, closed_edge));

    // Expect the drain to finish the accepted load before the collars take the macros (MBIST)
    for (int i = 0; i < 4; i++)
      model.expect_true(load.status[i] == ST_RETRY || (load.status[i] == ST_DONE && load.result[i] == store.data[i]),
                        $sformatf("closing load: lane %0d ended %s with %h, stored %h", i, status_name(load.status[i]), load.result[i], store.data[i]));
    mbist_wait_done(started, finished);
    model.mbist_end();
    ring_expect(REG_MBIST_CTRL, 16'h0002, "MBIST_CTRL after the closing load");
  endtask

  // Read the stuck macro bit that the RAM model takes from the same plusargs, as a fail flag mask
  function automatic bit [31:0] fault_flags();
    string target;
    int bank;
    int ram;
    int at;
    if (!$value$plusargs("ram_fault=%s", target))
      return 0;
    at = -1;
    for (int k = 0; k + 6 <= target.len(); k++)
      if (target.substr(k, k + 5) == "u_bank") begin
        at = k;
        break;
      end
    if (at < 0 || $sscanf(target.substr(at, target.len() - 1), "u_bank%d.u_ram%d", bank, ram) != 2 || bank > 3 || ram > 7) begin
      model.fail($sformatf("ram_fault=%s names no macro", target));
      return 0;
    end
    return 32'd1 << (8 * bank + ram);
  endfunction

  // Give the fail flags that a March from started_ns to done_ns must report
  function automatic bit [31:0] expected_flags(real started_ns, real done_ns);
    string window;
    real from_ns;
    real to_ns;
    from_ns = 0.0;
    to_ns = 1.0e12;
    if ($value$plusargs("ram_fault_ns=%s", window))
      void'($sscanf(window, "%f:%f", from_ns, to_ns));
    if (from_ns < done_ns && to_ns > started_ns)
      return fault_flags();
    return 0;
  endfunction

  int marches_failed = 0;
  int marches_clean = 0;
  bit clear_seen_after_fail = 0;

  // Compare MBIST_CTRL and the fail flags after a March with those the fault window gives
  task automatic mbist_check_result(real started_ns, string what);
    bit [31:0] expected;
    bit [15:0] value;
    expected = expected_flags(started_ns, $realtime);
    note($sformatf("%s: March from %0.0f to %0.0f ns, fail flags %h expected", what, started_ns, $realtime, expected));
    if (expected != 0)
      marches_failed++;
    else
      marches_clean++;
    ring_read(REG_MBIST_CTRL, value);
    model.expect_true(value == model.mbist_ctrl(0, expected != 0),
                      $sformatf("%s: MBIST_CTRL %h after the March, expected %h", what, value, model.mbist_ctrl(0, expected != 0)));
    ring_expect(REG_MBIST_FAIL_LO, expected[15:0], {what, ": MBIST_FAIL_LO"});
    ring_expect(REG_MBIST_FAIL_HI, expected[31:16], {what, ": MBIST_FAIL_HI"});
  endtask

  // Check that a new start has cleared the result of the last March, before this one can set it
  task automatic mbist_check_cleared(string what);
    bit [15:0] value;
    ring_read(REG_MBIST_CTRL, value);
    model.expect_true(value == 16'h0001, $sformatf("%s: MBIST_CTRL %h during the March, expected 0001", what, value));
    ring_expect(REG_MBIST_FAIL_LO, 16'h0000, {what, ": MBIST_FAIL_LO during the March"});
    ring_expect(REG_MBIST_FAIL_HI, 16'h0000, {what, ": MBIST_FAIL_HI during the March"});
    if (marches_failed > 0)
      clear_seen_after_fail = 1;
  endtask

  // Compare MBIST_CTRL during a March, taking bit 2 as read because a failure may show before the end
  task automatic mbist_expect_running(string what);
    bit [15:0] value;
    ring_read(REG_MBIST_CTRL, value);
    model.expect_true(value == model.mbist_ctrl(1, value[2]),
                      $sformatf("%s: MBIST_CTRL %h during the March, expected %h", what, value, model.mbist_ctrl(1, value[2])));
  endtask

  // Poll MBIST_CTRL until done, and check bit 3 in every read
  task automatic mbist_wait_done(longint started, output longint finished);
    bit [15:0] value;
    int polls;
    int wrong;
    bit [15:0] first_wrong;
    finished = 0;
    polls = 0;
    wrong = 0;
    for (int poll = 0; poll < 600 && finished == 0; poll++) begin
      ring_read(REG_MBIST_CTRL, value);
      polls++;
      if (value[3] != model.mbist_start_ignored) begin
        if (wrong == 0)
          first_wrong = value;
        wrong++;
      end
      if (value[1] && !value[0])
        finished = cycle;
      else
        wait_cycles(10);
    end
    model.expect_true(wrong == 0, $sformatf("MBIST_CTRL read START_IGNORED %0d in %0d of %0d polls for done, first %h",
                                            !model.mbist_start_ignored, wrong, polls, first_wrong));
    if (finished == 0)
      model.fail("MBIST did not finish within 6000 cycles");
  endtask

  task automatic test_mbist();
    lsu_request request;
    lsu_request parked[$];
    lsu_request plain_load;
    bit [15:0] value;
    longint started;
    longint finished;
    real started_ns;
    longint uniform_latency;
    int closed_at;
    lsu_request late[$];
    bit late_uniform [PIXELS];

    note("setup: fragments, a uniform quad and parked lanes");
    issue_quads(0, 32, 4'b1111);
    issue_quads(20, 4, 4'b1111);
    issue_quads(24, 8, 4'b1111);
    run_request(make_request(OP_STORE_PIXEL, SHAPE_QUAD, 2 * 10, 0, 4'b1111));
    request = pixel_load(20, 0);
    run_request(request);
    uniform_latency = request.first_return_cycle - request.accept_cycle;
    model.expect_true(uniform_latency <= 8, "PIXEL load of a uniform pixel before MBIST not one bank cycle");
    for (int q = 20; q < 24; q++)
      for (int position = 0; position < 4; position++) begin
        request = quad_request(position % 2 ? OP_LOAD : OP_STORE, q, 4'b0001 << position);
        request.ticket[position] = 1;
        parked.push_back(request);
        send(request);
      end
    wait_cycles(30);
    foreach (parked[k])
      model.expect_true(parked[k].returns == 1 && !parked[k].finished, "MBIST setup: lane did not park");

    note("R4: MBIST started over the ring in mid-traffic");
    stream_first_quad = 0;
    stream_quads = 16;
    stream_sent = 0;
    stream_limit = 1000000;
    stream_expand_every = 0;
    stream_wake_every = 0;
    stream_tile = 1;
    stream_load_percent = 0;
    stream_store_op = OP_STORE_PIXEL;
    stream_park_every = 3;
    stream_park_first = 24;
    stream_park_quads = 8;
    stream_park_next = 0;
    generator = GEN_STREAM;
    wait_cycles(40);
    model.mbist_begin();
    started = cycle;
    started_ns = $realtime;
    ring_write(REG_MBIST_CTRL, 16'h0001);
    $display("FIGURE mbist_start_ns %0d", $time);
    generator = GEN_NONE;
    stream_store_op = OP_STORE;
    stream_park_every = 0;
    closed_at = int'(cycle);

    // Note the requests still on offer, which may be taken only when the ports open again
    late = req_queue;
    if (offers.req != null)
      late.push_back(offers.req);
    foreach (late[k])
      for (int i = 0; i < 4; i++)
        if (late[k].lane_en[i] && late[k].op == OP_STORE_PIXEL)
          late_uniform[late[k].pixel[i]] = 1;
    wait_cycles(4);
    model.expect_true({req_ready, tile_cmd_ready, rast_issue_ready} == 3'b000,
                      $sformatf("ports not closed four cycles after the MBIST start was answered (ready %b)", {req_ready, tile_cmd_ready, rast_issue_ready}));
    ring_read(REG_MBIST_CTRL, value);
    model.expect_true(value[0] == 1'b1, $sformatf("MBIST_CTRL %h while MBIST runs", value));
    ring_write(REG_MBIST_CTRL, 16'h0001);
    model.mbist_ignore_start();
    for (int q = 20; q < 24; q++)
      void'(queue_release(q, 4'b1111));
    mbist_expect_running("R4, start written while MBIST drains");
    wait_cycles(300);
    foreach (parked[k])
      model.expect_true(parked[k].finished && parked[k].status[0] + parked[k].status[1] + parked[k].status[2] + parked[k].status[3] == ST_RETRY,
                        $sformatf("R4: parked %s did not return retry", parked[k].describe()));
    mbist_wait_done(started, finished);
    $display("FIGURE mbist_done_ns %0d", $time);
    note($sformatf("MBIST done, seen %0d cycles after the start", finished - started));
    model.expect_true(finished - started < 5800, "MBIST restarted by a write while it ran");
    model.mbist_end();
    mbist_check_result(started_ns, "R4");
    ring_read(REG_MBIST_CYCLES, value);
    $display("FIGURE mbist_cycles %0d", value);
    model.expect_true(value >= 2560 && value <= 2999, $sformatf("MBIST_CYCLES %0d, between 2560 and 2999 required", value));

    // Release the fragment ahead of a late lane that parks, so that it wakes
    foreach (late[k])
      for (int i = 0; i < 4; i++)
        if (late[k].lane_en[i] && late[k].op == OP_STORE && late[k].ticket[i] != model.head[late[k].pixel[i]])
          void'(queue_release(quad_of(late[k].pixel[i]), 4'b0001 << position_of(late[k].pixel[i])));
    wait_quiet(400, "traffic held during MBIST");

    note("after MBIST: heads moved, flags clear, traffic works");
    for (int q = 20; q < 24; q++) begin
      request = quad_request(OP_STORE, q, 4'b1111);
      model.expect_true(request.ticket[0] == 1, "release during MBIST did not advance head");
      run_request(request);
      request = quad_request(OP_LOAD, q, 4'b1111);
      for (int i = 0; i < 4; i++)
        request.ticket[i] = 0;
      run_request(request);
    end
    // STORE_PIXEL requests were taken until the ports closed, and none may leave a uniform flag behind
    for (int y = 0; y < 2; y++)
      for (int x = 0; x < 32; x++) begin
        if (late_uniform[pixel_at(x, y)])
          continue;
        plain_load = pixel_load(x, y);
        run_request(plain_load);
        model.expect_true(plain_load.first_return_cycle - plain_load.accept_cycle >= uniform_latency + 3,
                          $sformatf("PIXEL load of (%0d,%0d) after MBIST returned after %0d cycles, as if the pixel were still uniform",
                                    x, y, plain_load.first_return_cycle - plain_load.accept_cycle));
      end
    for (int q = 0; q < 16; q++)
      send(quad_request(OP_STORE, q, 4'b1111));
    for (int q = 0; q < 16; q++) begin
      request = quad_request(OP_LOAD, q, 4'b1111);
      pick_known_samples(request);
      send(request);
    end
    wait_quiet(300, "traffic after MBIST");

    mbist_quiet_start();
    mbist_release_sweep();
    mbist_end_sweep();
    mbist_waiting_issue(120, 0, 0);
    mbist_waiting_issue(122, 3, 1);

    // Require a clean March, and with a stuck bit a failing one followed by a cleared start
    model.expect_true(marches_clean > 0, "no March ran without the stuck bit");
    if (fault_flags() != 0)
      model.expect_true(marches_failed > 0 && clear_seen_after_fail,
                        $sformatf("the stuck bit window gave %0d failing Marches and no start after one", marches_failed));
  endtask

  // Start MBIST while an accepted issue waits behind seven fragments in flight, and release the oldest after the March or during it.
  task automatic mbist_waiting_issue(int quad, int position, bit release_in_march);
    issue_record fragments[$];
    issue_record waiting;
    lsu_request request;
    lsu_request load;
    bit [3:0] covered;
    bit [15:0] value;
    longint closed_edge;
    longint opened_edge;
    longint finished;
    longint deadline;
    real started_ns;
    int pixel;
    string what;

    what = release_in_march ? "waiting issue, released during the March" : "waiting issue, released after the March";
    note($sformatf("%s: MBIST started while an eighth issue of quad %0d waits for a release", what, quad));
    covered = 4'b0001 << position;
    pixel = quad_pixel(quad, position);
    wait_quiet(200, what);
    model.expect_true(model.count[pixel] == 0 && model.head[pixel] == 0,
                      $sformatf("%s: pixel has head %0d and count %0d before the issues", what, model.head[pixel], model.count[pixel]));

    // Issue seven fragments, ticketed 0 to 6
    for (int k = 0; k < 7; k++)
      fragments.push_back(queue_issue(quad, covered));
    wait_ticket(fragments[6], 100);
    foreach (fragments[k])
      model.expect_true(fragments[k].ticketed && fragments[k].tickets[3*position +: 3] == 3'(k),
                        $sformatf("%s: fragment %0d got ticket %0d", what, k, fragments[k].tickets[3*position +: 3]));

    // Issue an eighth, which is accepted and waits for its ticket
    waiting = queue_issue(quad, covered);
    for (int waited = 0; waited < 20 && waiting.accept_cycle == 0; waited++)
      @(posedge clk);
    model.expect_true(waiting.accept_cycle != 0, $sformatf("%s: eighth issue not accepted within 20 cycles (rast_issue_ready %b)", what, rast_issue_ready));
    wait_cycles(20);
    model.expect_true(!waiting.ticketed, $sformatf("%s: eighth issue ticketed while seven fragments were in flight", what));

    // Start MBIST with nothing in the banks
    model.mbist_begin();
    started_ns = $realtime;
    mbist_start_now(closed_edge);
    wait_cycles(4);
    model.expect_true({req_ready, tile_cmd_ready, rast_issue_ready} == 3'b000,
                      $sformatf("%s: ports not closed four cycles after the MBIST start was answered (ready %b)", what, {req_ready, tile_cmd_ready, rast_issue_ready}));
    deadline = closed_edge + MARCH_CYCLES_MAX + IDLE_DRAIN_CYCLES;

    if (release_in_march) begin
      while (cycle < closed_edge + MARCH_RELEASE_AT)
        @(posedge clk);
      mbist_expect_running({what, ", before the release"});
      void'(queue_release(quad, covered));
      wait_cycles(4);
      mbist_expect_running({what, ", after the release"});
    end

    // Wait a bounded time for done and for all three ports to open
    finished = 0;
    opened_edge = 0;
    fork
      while (finished == 0 && cycle < deadline) begin
        ring_read(REG_MBIST_CTRL, value);
        if (value[1] && !value[0])
          finished = cycle;
        else
          wait_cycles(10);
      end
      while (opened_edge == 0 && cycle < deadline) begin
        @(posedge clk);
        #(0.01);
        if (req_ready && tile_cmd_ready && rast_issue_ready)
          opened_edge = cycle;
      end
    join
    if (finished == 0 || opened_edge == 0) begin
      model.fail($sformatf("%s: the March has not ended, MBIST_CTRL %h and ready %b %0d cycles after the ports closed, done and open ports required within %0d",
                           what, value, {req_ready, tile_cmd_ready, rast_issue_ready}, cycle - closed_edge, deadline - closed_edge));

      // Recover with a core reset, so that the run can end
      core_reset_pulse(RESET_MIN_NS);
      wait_cycles(20);
      return;
    end
    note($sformatf("%s: ports opened %0d cycles after they closed, done read %0d cycles after", what, opened_edge - closed_edge, finished - closed_edge));
    ring_read(REG_MBIST_CYCLES, value);
    model.expect_true(value >= 2560 && value <= MARCH_CYCLES_MAX, $sformatf("%s: MBIST_CYCLES %0d, between 2560 and %0d required", what, value, MARCH_CYCLES_MAX));
    model.mbist_end();
    mbist_check_result(started_ns, what);

    // Expect ticket 7 for the eighth issue once a release has freed one
    if (release_in_march)
      model.expect_true(waiting.ticketed && waiting.ticket_cycle <= opened_edge + 40,
                        $sformatf("%s: eighth issue not ticketed within 40 cycles of the ports opening", what));
    else begin
      model.expect_true(!waiting.ticketed, $sformatf("%s: eighth issue ticketed before any release", what));
      void'(queue_release(quad, covered));
      wait_ticket(waiting, 40);
    end
    model.expect_true(waiting.ticketed && waiting.tickets[3*position +: 3] == 3'd7,
                      $sformatf("%s: eighth issue got ticket %0d, 7 expected", what, waiting.tickets[3*position +: 3]));
    if (waiting.ticketed)
      note($sformatf("%s: eighth issue ticketed at edge %0d, the ports opened at edge %0d", what, waiting.ticket_cycle, opened_edge));

    // Store and load the oldest fragment, release all seven and expect count 0
    request = quad_request(OP_STORE, quad, covered);
    run_request(request, 100);
    load = quad_request(OP_LOAD, quad, covered);
    load.sample = request.sample;
    run_request(load, 100);
    model.expect_true(request.status[position] == ST_DONE && load.status[position] == ST_DONE && load.result[position] == request.data[position],
                      $sformatf("%s: store %s and load %s after the March, read %h, stored %h", what, status_name(request.status[position]),
                                status_name(load.status[position]), load.result[position], request.data[position]));
    for (int k = 0; k < 7; k++)
      void'(queue_release(quad, covered));
    wait_quiet(100, what);
    load = quad_request(OP_LOAD, quad, covered);
    run_request(load, 100);
    model.expect_true(load.status[position] == ST_ERROR, $sformatf("%s: load after the last release ended %s, error expected at count 0", what, status_name(load.status[position])));
  endtask

  // Start MBIST at the current time, which the caller aligns to ring_clk, and return the edge at which req_ready falls.
  task automatic mbist_start_now(output longint closed_edge);
    int waited;
    closed_edge = 0;
    fork
      ring_write(REG_MBIST_CTRL, 16'h0001);
      begin
        waited = 0;
        while (closed_edge == 0 && waited < 400) begin
          @(posedge clk);
          #(0.01);
          waited++;
          if (!req_ready)
            closed_edge = cycle;
        end
      end
    join
    model.expect_true(closed_edge != 0, "req_ready did not fall after the MBIST start");
  endtask

  task automatic wait_ports_open(output longint opened_edge);
    int waited;
    opened_edge = 0;
    waited = 0;
    while (opened_edge == 0 && waited < 6000) begin
      @(posedge clk);
      #(0.01);
      waited++;
      if (req_ready)
        opened_edge = cycle;
    end
    model.expect_true(opened_edge != 0, "req_ready did not rise after the March");
  endtask

  // Run MBIST without traffic: measure when the ports close and open, and access registers during the March.
  task automatic mbist_quiet_start();
    bit [15:0] value;
    longint started;
    longint finished;
    longint closed_edge;
    longint opened_edge;
    longint second_start;
    real started_ns;

    note("MBIST without traffic, with register accesses and a second start during the March");
    wait_quiet(200, "before the quiet MBIST");
    model.mbist_begin();
    @(posedge ring_clk);
    #(1.0);
    started = cycle;
    started_ns = $realtime;
    mbist_start_now(closed_edge);
    mbist_close_delay = closed_edge - started;
    note($sformatf("ports closed %0d cycles after the MBIST write was queued", mbist_close_delay));
    wait_cycles(600);
    mbist_expect_running("quiet MBIST, started after a March that ignored a start");
    void'(queue_release(250, 4'b0001));
    wait_cycles(6);
    ring_expect(REG_ORDER_ERROR, 16'(model.order_error), "ORDER_ERROR after a release at count 0 during the March");
    model.expect_true(model.order_error[0], "ORDER_ERROR model during the March");
    ring_write(REG_ORDER_ERROR, 16'h0001);
    model.order_error[0] = 0;
    ring_expect(REG_ORDER_ERROR, 16'(model.order_error), "ORDER_ERROR cleared during the March");
    ring_expect(REG_ID, 16'hCA15, "ID during the March");
    second_start = cycle;
    ring_write(REG_MBIST_CTRL, 16'h0001);
    model.mbist_ignore_start();
    mbist_expect_running("quiet MBIST, start written during the March");
    wait_cycles(800);
    mbist_expect_running("quiet MBIST, 800 cycles after the ignored start");
    fork
      mbist_wait_done(started, finished);
      wait_ports_open(opened_edge);
    join
    mbist_open_delay = opened_edge - started;
    note($sformatf("MBIST done, seen %0d cycles after the start and %0d after the second start", finished - started, finished - second_start));
    note($sformatf("ports opened %0d cycles after the MBIST write was queued", mbist_open_delay));
    model.expect_true(finished < second_start + 2560, "MBIST restarted by a start written during the March");
    ring_read(REG_MBIST_CYCLES, value);
    model.expect_true(value >= 2560 && value <= 2999, $sformatf("MBIST_CYCLES %0d after the quiet MBIST", value));
    model.mbist_end();
    mbist_check_result(started_ns, "quiet MBIST");
  endtask

  // Park eight lanes and release them one a cycle around the edge at which the MBIST start closes the ports.
  task automatic mbist_release_sweep();
    lsu_request parked[$];
    release_item releases[$];
    lsu_request request;
    longint started;
    longint finished;
    longint closed_edge;
    int done_count;
    int retry_count;
    real started_ns;

    note("MBIST started while releases wake parked lanes, one release a cycle around the start");
    issue_quads(40, 8, 4'b1111);
    issue_quads(40, 8, 4'b1111);
    for (int k = 0; k < 8; k++) begin
      request = quad_request(OP_STORE, 40 + k, 4'b0001 << (k % 4));
      request.ticket[k % 4] = model.head[request.pixel[k % 4]] + 1;
      parked.push_back(request);
      send(request);
    end
    wait_cycles(30);
    foreach (parked[k])
      model.expect_true(parked[k].returns == 1 && !parked[k].finished, $sformatf("release sweep: %s did not park", parked[k].describe()));
    while (!agents_idle())
      @(posedge clk);
    wait_cycles(10);

    model.mbist_begin();
    @(posedge ring_clk);
    #(1.0);
    started = cycle;
    started_ns = $realtime;
    for (int k = 0; k < 8; k++)
      releases.push_back(queue_release(40 + k, 4'b0001 << (k % 4), started + mbist_close_delay + k - 7));
    mbist_start_now(closed_edge);
    model.expect_true(closed_edge == started + mbist_close_delay,
                      $sformatf("release sweep: ports closed %0d cycles after the write, %0d measured before", closed_edge - started, mbist_close_delay));
    mbist_check_cleared("release sweep");
    mbist_wait_done(started, finished);
    model.mbist_end();
    done_count = 0;
    retry_count = 0;
    foreach (parked[k]) begin
      int lane;
      lane = k % 4;
      note($sformatf("release sweep: release at edge %0d from the one at which the ports closed, lane %s", releases[k].at_edge - closed_edge, status_name(parked[k].status[lane])));
      model.expect_true(parked[k].finished && (parked[k].status[lane] == ST_DONE || parked[k].status[lane] == ST_RETRY),
                        $sformatf("release sweep: lane released at edge %0d from the one at which the ports closed ended %s", releases[k].at_edge - closed_edge, status_name(parked[k].status[lane])));
      if (parked[k].status[lane] == ST_DONE)
        done_count++;
      if (parked[k].status[lane] == ST_RETRY)
        retry_count++;
    end
    model.expect_true(done_count > 0 && retry_count > 0, $sformatf("release sweep: %0d done and %0d retry, the sweep missed the start", done_count, retry_count));
    mbist_check_result(started_ns, "release sweep");
  endtask

  // Write a second start at each cycle of a window around the end of a quiet March.
  task automatic mbist_end_sweep();
    longint centre;
    longint started;
    longint closed_edge;
    longint read_at;
    real started_ns;
    real rise_ns;
    bit [15:0] value;
    bit [15:0] expected;
    int taken;
    int ignored;

    // Centre the window on the cycles from the ports closing to their opening in the quiet March
    centre = mbist_open_delay - mbist_close_delay;
    note($sformatf("end sweep: second start %0d to %0d cycles after the first, around the end of its March",
                   centre - END_SWEEP_BEFORE, centre + END_SWEEP_AFTER));
    taken = 0;
    ignored = 0;
    for (longint delay = centre - END_SWEEP_BEFORE; delay <= centre + END_SWEEP_AFTER; delay++) begin
      int offset;
      offset = int'(delay - centre);
      wait_quiet(200, "before an end sweep March");
      model.mbist_begin();
      @(posedge ring_clk);
      #(1.0);
      started = cycle;
      started_ns = $realtime;
      mbist_start_now(closed_edge);
      model.expect_true(closed_edge == started + mbist_close_delay,
                        $sformatf("end sweep: ports closed %0d cycles after the write, %0d measured before", closed_edge - started, mbist_close_delay));

      // Stretch one low phase of ring_clk, so that the second write is queued delay cycles after the first at the same phase
      rise_ns = started_ns + delay * period_ns - 1.0;
      while ($realtime + 2.0 * ring_period_ns <= rise_ns)
        @(posedge ring_clk);
      ring_rise_ns = rise_ns;
      @(posedge ring_clk);
      #(1.0);
      model.expect_true(cycle - started == delay,
                        $sformatf("end sweep: second start queued %0d cycles after the first, %0d intended", cycle - started, delay));
      ring_write(REG_MBIST_CTRL, 16'h0001);

      // Read at one point after the first March has ended, whatever the offset
      read_at = started + centre + END_SWEEP_AFTER + 40;
      if (read_at < cycle + 4)
        read_at = cycle + 4;
      while (cycle < read_at)
        @(posedge clk);
      ring_read(REG_MBIST_CTRL, value);
      if (value[0]) begin
        taken++;
        model.mbist_begin();
        expected = model.mbist_ctrl(1, 0);
        note($sformatf("end sweep: start at %0d (centre %0d) taken, MBIST_CTRL %h", delay, offset, value));
        model.expect_true(value == expected && !req_ready,
                          $sformatf("end sweep: start at %0d taken, MBIST_CTRL %h, expected %h with the ports closed (req_ready %b)", delay, value, expected, req_ready));

        // End the new March with a core reset, since only its start matters here
        core_reset_pulse(RESET_MIN_NS);
        wait_cycles(20);
      end
      else begin
        ignored++;
        model.mbist_ignore_start();
        expected = model.mbist_ctrl(0, expected_flags(started_ns, $realtime) != 0);
        note($sformatf("end sweep: start at %0d (centre %0d) ignored, MBIST_CTRL %h", delay, offset, value));
        model.expect_true(value == expected && req_ready,
                          $sformatf("end sweep: start at %0d not running, MBIST_CTRL %h, expected %h as ignored with the ports open (req_ready %b)", delay, value, expected, req_ready));
        model.mbist_end();
      end
    end
    note($sformatf("end sweep: %0d starts taken and %0d ignored", taken, ignored));
    model.expect_true(taken > 0 && ignored > 0, $sformatf("end sweep: %0d taken and %0d ignored, the sweep missed the end of the March", taken, ignored));
  endtask

  // Background traffic for the reset runs
  task automatic start_background();
    stream_first_quad = 0;
    stream_quads = 32;
    stream_sent = 0;
    stream_limit = 1000000;
    stream_expand_every = 0;
    stream_wake_every = 0;
    stream_tile = 1;
    stream_load_percent = 0;
    stream_issue = 1;
    stream_issue_next = 0;
    generator = GEN_STREAM;
  endtask

  task automatic stop_background();
    generator = GEN_NONE;
    stream_tile = 0;
    stream_issue = 0;
    stream_load_percent = 50;
  endtask

  // Make quad 50 uniform and return the latency of a PIXEL load of one of its pixels.
  task automatic uniform_quad(output longint latency);
    lsu_request request;
    issue_quads(50, 1, 4'b1111);
    run_request(quad_request(OP_STORE_PIXEL, 50, 4'b1111));
    request = pixel_load(quad_pixel(50, 0) % 32, quad_pixel(50, 0) / 32);
    run_request(request);
    latency = request.first_return_cycle - request.accept_cycle;
    model.expect_true(latency <= 8, $sformatf("PIXEL load of a uniform pixel took %0d cycles", latency));
    void'(queue_release(50, 4'b1111));
    wait_cycles(4);
  endtask

  task automatic setup_fragments();
    issue_quads(0, 32, 4'b1111);
    issue_quads(40, 4, 4'b1111);
    issue_quads(40, 4, 4'b1111);
    for (int q = 40; q < 44; q++) begin
      lsu_request request;
      request = quad_request(OP_STORE, q, 4'b1111);
      for (int i = 0; i < 4; i++)
        request.ticket[i] = 1;
      send(request);
    end
    wait_cycles(20);
  endtask

  // Wait until all three ports offer a transfer with ready high, then reset before the next edge.
  task automatic reset_with_handshakes(bit core, bit ring);
    int waited;
    int pending;
    waited = 0;
    do begin
      @(posedge clk);
      #(0.2 * period_ns);
      waited++;
      pending = int'(req_valid && req_ready) + int'(tile_cmd_valid && tile_cmd_ready) + int'(rast_issue_valid && rast_issue_ready);
    end while (!(pending == 3 || (waited > 100 && pending == 2 && req_valid && tile_cmd_valid && rast_issue_valid)) && waited < 300);
    model.expect_true(pending >= 2, "no cycle with the handshakes pending");
    note($sformatf("reset with ready %b and all three valid", {req_ready, tile_cmd_ready, rast_issue_ready}));
    #(0.5 * period_ns);
    if (core)
      rst_n = 1'b0;
    if (ring)
      ring_rst_n = 1'b0;
  endtask

  // Queue an access on every core port, to be offered from the first edge after the release.
  task automatic first_accesses(output lsu_request request, output issue_record issue, output tile_item write, output tile_item read);
    request = quad_request(OP_LOAD, 200, 4'b1111);
    send(request);
    issue = queue_issue(201, 4'b1111);
    write = queue_tile(1, tile_index(6, 30, 1), {rng.word(), rng.word()});
    read = queue_tile(0, tile_index(6, 30, 1), 256'h0);
  endtask

  task automatic check_first_accesses(lsu_request request, issue_record issue, tile_item write, tile_item read, string what);
    wait_request(request, 100);
    wait_ticket(issue, 100);
    wait_quiet(100, what);
    model.expect_true(request.status[0] == ST_ERROR, $sformatf("%s: first request after reset ended %s, error expected", what, status_name(request.status[0])));
    model.expect_true(request.accept_cycle - core_reset_release_edge <= 10, $sformatf("%s: first request accepted %0d cycles after the release", what, request.accept_cycle - core_reset_release_edge));
    model.expect_true(write.accepted && read.accepted, $sformatf("%s: first tile commands not accepted", what));
  endtask

  // Queue RING_STATUS reads for the edges that the node ignores, then an ID read for its first edge.
  // Every ignored flit decodes as a RING_STATUS read header, so taking any of them shows in the response address.
  function automatic void queue_first_ring_read();
    for (int k = 1; k < RING_FIRST_EDGE; k++)
      ring_tx_queue.push_back({2'(RING_READ), 6'd0, 8'(REG_RING_STATUS)});
    ring_tx_queue.push_back({2'(RING_READ), 6'd0, 8'(REG_ID)});
    ring_tx_queue.push_back(16'h0);
  endfunction

  // Assert a reset in each cycle of a register access that crosses between the clocks.
  task automatic reset_sweep(bit core, bit ring, int steps, real step_ns, string what);
    bit [15:0] value;
    bit ok;
    bit [15:0] previous;
    for (int k = 0; k < steps; k++) begin
      int resets_before;
      longint data_edge;
      bit write;
      write = k % 3 == 2;
      void'(queue_release(110 + k % 8, 4'(1 << (k % 4))));
      wait_cycles(4);
      previous = 16'(model.order_error);
      resets_before = ring_resets;
      fork
        begin
          bit [15:0] result;
          bit result_ok;
          ring_access(write ? RING_WRITE : RING_READ, REG_ORDER_ERROR, 16'(1 << (k % 4)), result, result_ok);
          if (result_ok && !write)
            model.expect_true(result == previous || result == 0,
                              $sformatf("%s step %0d: ORDER_ERROR read %h during the reset, expected %h or 0", what, k, result, previous));
          if (ring)
            model.expect_true(!result_ok || ring_resets == resets_before, $sformatf("%s step %0d: access answered after a ring reset", what, k));
          else
            model.expect_true(result_ok, $sformatf("%s step %0d: ring did not answer during a core reset", what, k));
        end
        begin
          while (ring_tx_sent == 0 || !ring_in_valid)
            @(posedge ring_clk);
          @(posedge ring_clk);
          #(0.31 + k * step_ns);
          if (core)
            rst_n = 1'b0;
          if (ring)
            ring_rst_n = 1'b0;
          #(RESET_MIN_NS);
          if (core)
            rst_n = 1'b1;
          if (ring)
            ring_rst_n = 1'b1;
        end
      join
      wait_cycles(30);
      if (core) begin
        ring_expect(REG_ORDER_ERROR, 16'h0000, $sformatf("%s step %0d: ORDER_ERROR after the core reset", what, k));
      end
      else begin
        ring_read(REG_ORDER_ERROR, value);
        model.expect_true(value == previous || (write && value == (previous & ~16'(1 << (k % 4)))),
                          $sformatf("%s step %0d: ORDER_ERROR %h after the ring reset, expected %h", what, k, value, previous));
        model.order_error = 4'(value);
      end
      ring_expect(REG_ID, 16'hCA15, $sformatf("%s step %0d: ID", what, k));
    end
  endtask

  task automatic test_reset(bit core, bit ring);
    lsu_request request;
    issue_record issue;
    tile_item write;
    tile_item read;
    bit [15:0] value;
    bit ok;
    string what;
    longint uniform_latency;
    what = core && ring ? "both resets" : core ? "core reset" : "ring reset";

    note("setup and background traffic");
    setup_fragments();
    if (core)
      uniform_quad(uniform_latency);
    void'(queue_release(48, 4'b0100));
    wait_cycles(4);
    start_background();
    wait_cycles(60);

    note($sformatf("%s at the minimum length with handshakes pending", what));
    fork
      if (ring) begin
        bit [15:0] lost;
        bit lost_ok;
        ring_access(RING_READ, REG_ORDER_ERROR, 16'h0, lost, lost_ok);
      end
      begin
        if (ring)
          #(7.0);
        reset_with_handshakes(core, ring);
        if (core)
          void'(queue_release(0, 4'b1111));
        #(RESET_MIN_NS);
        if (!core)
          stop_background();
        if (core)
          first_accesses(request, issue, write, read);
        if (ring)
          queue_first_ring_read();
        if (core)
          rst_n = 1'b1;
        if (ring)
          ring_rst_n = 1'b1;
        core_reset_release_edge = cycle + 1;
        if (core)
          drive_core();
        if (ring)
          drive_ring();
      end
    join
    if (ring) begin
      int waited;
      waited = 0;
      while (ring_rx_data.size() < 2 && waited < 80) begin
        @(posedge ring_clk);
        waited++;
      end
      repeat (8)
        @(posedge ring_clk);
      model.expect_true(ring_rx_data.size() == 2 && ring_rx_data[0] == {2'b10, 6'd0, 8'(REG_ID)} && ring_rx_data[1] == 16'hCA15,
                        $sformatf("ring read at the third edge after the ring reset: %0d flits back, first %h, ID response expected",
                                  ring_rx_data.size(), ring_rx_data.size() ? ring_rx_data[0] : 16'h0));
      ring_rx_data.delete();
      ring_rx_edge.delete();
    end
    if (core) begin
      check_first_accesses(request, issue, write, read, what);
      note("stale release after reset");
      ring_expect(REG_ORDER_ERROR, 16'h0000, "ORDER_ERROR after a release sent during reset");
      void'(queue_release(1, 4'b1111));
      wait_cycles(6);
      ring_expect(REG_ORDER_ERROR, 16'h000F, "ORDER_ERROR after a stale release");
      ring_write(REG_ORDER_ERROR, 16'h000F);
      model.order_error = 0;
      ring_expect(REG_ORDER_ERROR, 16'h0000, "ORDER_ERROR after clearing");
      setup_fragments();

      note("uniform flags cleared by the reset");
      issue_quads(50, 1, 4'b1111);
      for (int position = 0; position < 4; position++) begin
        int p;
        p = quad_pixel(50, position);
        request = pixel_load(p % 32, p / 32);
        run_request(request);
        model.expect_true(request.first_return_cycle - request.accept_cycle >= uniform_latency + 3,
                          $sformatf("PIXEL load of (%0d,%0d) after the %s returned after %0d cycles, as if the pixel were still uniform",
                                    p % 32, p / 32, what, request.first_return_cycle - request.accept_cycle));
      end
    end
    else begin
      for (int q = 40; q < 44; q++)
        void'(queue_release(q, 4'b1111));
      wait_quiet(400, "core traffic across the ring reset");
      ring_expect(REG_ORDER_ERROR, 16'(model.order_error), "ORDER_ERROR kept across the ring reset");
      model.expect_true(model.order_error == 4'b0100, "ORDER_ERROR model before the ring reset");
    end
    stop_background();
    wait_cycles(10);

    // Check that traffic runs after the reset
    // The parked lanes are woken and drained first, because their returns ahead of a load are not in its latency bound.
    for (int q = 40; q < 44; q++)
      void'(queue_release(q, 4'b1111));
    wait_quiet(300, $sformatf("wake-ups after the %s", what));
    for (int q = 0; q < 8; q++)
      send(quad_request(OP_STORE, q, 4'b1111));
    for (int q = 0; q < 8; q++) begin
      request = quad_request(OP_LOAD, q, 4'b1111);
      pick_known_samples(request);
      send(request);
    end
    wait_quiet(300, $sformatf("traffic after the %s", what));

    if (core && !ring) begin
      note("long core reset during a March that ignored a start: RING_STATUS and core registers");
      model.mbist_begin();
      ring_write(REG_MBIST_CTRL, 16'h0001);
      ring_write(REG_MBIST_CTRL, 16'h0001);
      model.mbist_ignore_start();
      mbist_expect_running("before the long core reset");
      void'(queue_release(2, 4'b0001));
      wait_cycles(6);
      to_before_edge(0.4);
      rst_n = 1'b0;
      wait_cycles(10);
      ring_expect(REG_RING_STATUS, 16'h0001, "RING_STATUS in core reset");
      ring_expect(REG_ORDER_ERROR, 16'h0000, "ORDER_ERROR in core reset");
      ring_write(REG_ORDER_ERROR, 16'h000F);
      ring_expect(REG_MBIST_CTRL, 16'h0000, "MBIST_CTRL in core reset");
      release_core();
      wait_cycles(20);
      ring_expect(REG_RING_STATUS, 16'h0000, "RING_STATUS after core reset");
      ring_expect(REG_MBIST_CTRL, 16'h0000, "MBIST_CTRL after the long core reset");
    end

    note($sformatf("%s in each cycle of a ring-to-core access", what));
    if (core && !ring)
      reset_sweep(1, 0, 40, period_ns, what);
    else if (ring && !core)
      reset_sweep(0, 1, 14, ring_period_ns * 0.5 + 0.13, what);
    else
      reset_sweep(1, 1, 14, ring_period_ns * 0.5 + 0.13, what);
    wait_quiet(200, "after the sweep");

    if (core && !ring)
      core_reset_in_march();
    if (ring && !core)
      ring_reset_in_march();
  endtask

  // Store to eight quads and load them back, so that a macro still held by its collar shows.
  task automatic stores_and_loads(string what);
    lsu_request stores[$];
    lsu_request loads[$];
    lsu_request request;
    for (int q = 0; q < 8; q++) begin
      request = quad_request(OP_STORE, q, 4'b1111);
      stores.push_back(request);
      send(request);
    end
    for (int q = 0; q < 8; q++) begin
      request = quad_request(OP_LOAD, q, 4'b1111);
      request.sample = stores[q].sample;
      loads.push_back(request);
      send(request);
    end
    wait_quiet(300, what);
    foreach (loads[k])
      for (int i = 0; i < 4; i++)
        model.expect_true(loads[k].status[i] == ST_DONE && loads[k].result[i] == stores[k].data[i],
                          $sformatf("%s: load of quad %0d lane %0d ended %s without the stored data", what, k, i, status_name(loads[k].status[i])));
  endtask

  // Reset the core while the March runs, then check that MBIST has stopped and the macros serve requests.
  task automatic core_reset_in_march();
    note("core reset during the March");
    issue_quads(0, 8, 4'b1111);
    wait_quiet(200, "before MBIST");
    model.mbist_begin();
    ring_write(REG_MBIST_CTRL, 16'h0001);
    wait_cycles(600);
    mbist_expect_running("core reset run, before the second start");
    ring_write(REG_MBIST_CTRL, 16'h0001);
    model.mbist_ignore_start();
    mbist_expect_running("core reset run, after a start written during the March");
    core_reset_pulse(RESET_MIN_NS);
    wait_cycles(20);
    ring_expect(REG_MBIST_CTRL, 16'h0000, "MBIST_CTRL after a core reset during the March");
    ring_expect(REG_MBIST_CYCLES, 16'h0000, "MBIST_CYCLES after a core reset during the March");
    issue_quads(0, 8, 4'b1111);
    stores_and_loads("traffic after a core reset during the March");
  endtask

  // Reset the ring while the March runs, then check that MBIST ends as usual.
  task automatic ring_reset_in_march();
    bit [15:0] value;
    longint started;
    longint finished;
    note("ring reset during the March");
    wait_quiet(200, "before MBIST");
    model.mbist_begin();
    started = cycle;
    ring_write(REG_MBIST_CTRL, 16'h0001);
    wait_cycles(600);
    @(posedge ring_clk);
    #(1.3);
    ring_reset_pulse(RESET_MIN_NS);
    mbist_wait_done(started, finished);
    note($sformatf("MBIST done across the ring reset, seen %0d cycles after the start", finished - started));
    ring_read(REG_MBIST_CYCLES, value);
    model.expect_true(value >= 2560 && value <= 2999, $sformatf("MBIST_CYCLES %0d after a ring reset during the March", value));
    model.mbist_end();
    stores_and_loads("traffic after a ring reset during the March");
  endtask

  task automatic test_random();
    longint stop_at;
    bit [15:0] value;
    int reset_at;
    int ring_reset_at;
    note($sformatf("seed %0d", seed));
    issue_quads(0, random_region_quads, 4'b1111);
    issue_quads(0, random_region_quads / 2, 4'b1111);
    for (int q = 0; q < random_region_quads; q++)
      send(quad_request(OP_STORE_PIXEL, q, 4'b1111));
    for (int k = 0; k < 16; k++)
      void'(queue_tile(1, tile_index(2 * k, 24 + k % 8, k % 4), {rng.word(), rng.word()}));
    wait_quiet(600, "random setup");
    tile_ready_percent = 70;
    random_sent = 0;
    random_limit = 1000000;
    random_release_only = 0;
    generator = GEN_RANDOM;
    reset_at = 1000 + rng.below(1000);
    ring_reset_at = 500 + rng.below(2000);
    stop_at = cycle + 3500;
    fork
      begin
        wait_cycles(reset_at);
        if (seed % 2 == 0) begin
          note("core reset in mid-traffic");
          core_reset_pulse(RESET_MIN_NS + 0.1 * rng.below(40), 0.05 + 0.01 * rng.below(80));
          wait_cycles(10);
          issue_quads(0, random_region_quads, 4'b1111);
          reissue_pixel.delete();
          reissue_source.delete();
          reissue_lane.delete();
          random_requests.delete();
          generator = GEN_RANDOM;
        end
      end
      begin
        wait_cycles(ring_reset_at);
        @(posedge ring_clk);
        #(0.9 + 0.1 * rng.below(30));
        note("ring reset");
        ring_reset_pulse(RESET_MIN_NS);
      end
      begin
        for (int k = 0; k < 12; k++) begin
          wait_cycles(200 + rng.below(100));
          ring_read(k % 2 ? REG_ID : REG_ORDER_ERROR, value);
          if (k % 2)
            model.expect_true(value == 16'hCA15, "ID during random traffic");
        end
      end
    join
    while (cycle < stop_at)
      @(posedge clk);
    note("draining");
    random_release_only = 1;
    begin
      int waited;
      waited = 0;
      while (!(model.quiet() && req_queue.size() == 0 && offers.req == null && reissue_pixel.size() == 0) && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
    end
    generator = GEN_NONE;
    wait_quiet(300, "random");
    ring_expect(REG_ORDER_ERROR, 16'(model.order_error), "ORDER_ERROR after random traffic");
    note($sformatf("%0d requests, %0d lanes done, %0d retry, %0d error, %0d parked, %0d loads compared",
                   model.requests_finished, model.lanes_done, model.lanes_retry, model.lanes_error, model.lanes_parked, model.loads_compared));
  endtask

  // Finish

  function automatic void finish_run();
    if (ring_rx_data.size() != 0)
      model.fail($sformatf("%0d unexpected ring flits, first %h", ring_rx_data.size(), ring_rx_data[0]));
    model.report_outstanding();
    void'(model.judge_latency(test_name));
    $display("%s: %0d loads timed, %0d contended, latency at most %0d uncontended and %0d contended, least margin %0d",
             test_name, model.loads_judged, model.loads_contended, model.load_latency_max, model.contended_latency_max, model.latency_margin_min);
    $display("%s: %0d checks, %0d errors, %0d returns, %0d lanes done, %0d retry, %0d error, %0d parked, %0d loads and %0d tile reads compared, %0d tickets",
             test_name, model.checks, model.errors, model.returns_seen, model.lanes_done, model.lanes_retry, model.lanes_error,
             model.lanes_parked, model.loads_compared, model.tile_reads_compared, model.tickets_compared);
    if (model.checks < min_checks)
      $display("too few checks: %0d, at least %0d required", model.checks, min_checks);
    if (model.errors == 0 && model.checks >= min_checks)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  task automatic run_test();
    start_up();
    case (test_name)
      "workload": begin
        min_checks = 5000;
        test_workload();
      end
      "conflicts": begin
        min_checks = 3000;
        test_conflicts();
      end
      "order": begin
        min_checks = 1000;
        test_order();
      end
      "tile": begin
        min_checks = 1000;
        test_tile();
      end
      "ring": begin
        min_checks = 100;
        test_ring();
      end
      "mbist": begin
        min_checks = 500;
        test_mbist();
      end
      "reset_core": begin
        min_checks = 2000;
        test_reset(1, 0);
      end
      "reset_ring": begin
        min_checks = 2000;
        test_reset(0, 1);
      end
      "reset_both": begin
        min_checks = 2000;
        test_reset(1, 1);
      end
      "random": begin
        min_checks = 5000;
        test_random();
      end
      default:
        model.fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    finish_run();
  endtask

  task automatic watchdog();
    #(watchdog_ns);
    $display("[%0d] %s: watchdog expired after %0.0f ns", cycle, test_name, watchdog_ns);
    model.report_outstanding();
    $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    read_settings();
    model = new();
    rng = new(seed);
    $display("%s: seed %0d, clk %0.3f ns, ring_clk %0.1f ns", test_name, seed, period_ns, ring_period_ns);
    fork
      core_clock();
      ring_clock();
      watchdog();
      run_test();
    join_none
  end

endmodule
