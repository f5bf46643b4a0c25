// Control outputs after reset
`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_PERIOD = 1.0;
  localparam real RING_PERIOD = 5.0;
  localparam real RESET_LENGTH = 40.0;
  localparam int  CHECK_CYCLES = 300;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;

  logic         req_ready;
  logic         ret_valid;
  logic [511:0] ret_data;
  logic [9:0]   ret_tag;
  logic [7:0]   ret_status;
  logic         rast_issue_ready;
  logic         rast_ticket_valid;
  logic [11:0]  rast_ticket;
  logic         tile_cmd_ready;
  logic         tile_rsp_valid;
  logic [255:0] tile_rsp_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic [95:0]  scan_out;

  int           released_at;
  int           core_checks;
  int           ring_checks;
  int           first_known;
  string        names [8];
  int           unknown_cycles [8];
  int           first_unknown [8];


  caldera_lsu dut (
    .req_valid          (1'b0),
    .req_ready          (req_ready),
    .req_data           (512'd0),
    .req_tag            (10'd0),
    .req_op             (2'd0),
    .req_lane_en        (4'd0),
    .req_x              (5'd0),
    .req_y              (5'd0),
    .req_shape          (2'd0),
    .req_sample         (8'd0),
    .req_ticket         (12'd0),
    .ret_valid          (ret_valid),
    .ret_data           (ret_data),
    .ret_tag            (ret_tag),
    .ret_status         (ret_status),
    .rast_issue_valid   (1'b0),
    .rast_issue_ready   (rast_issue_ready),
    .rast_issue_quad    (8'd0),
    .rast_issue_cover   (4'd0),
    .rast_ticket_valid  (rast_ticket_valid),
    .rast_ticket        (rast_ticket),
    .rast_release_valid (1'b0),
    .rast_release_quad  (8'd0),
    .rast_release_cover (4'd0),
    .tile_cmd_valid     (1'b0),
    .tile_cmd_ready     (tile_cmd_ready),
    .tile_cmd_write     (1'b0),
    .tile_cmd_index     (11'd0),
    .tile_cmd_data      (256'd0),
    .tile_rsp_valid     (tile_rsp_valid),
    .tile_rsp_ready     (1'b0),
    .tile_rsp_data      (tile_rsp_data),
    .ring_in_valid      (1'b0),
    .ring_in_data       (16'd0),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .clk                (clk),
    .rst_n              (rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .scan_en            (1'b0),
    .scan_mode          (1'b0),
    .scan_in            (96'd0),
    .scan_out           (scan_out)
  );

  // Run both clocks, the ring clock at an offset from the core clock
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #1.3;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Sample the outputs between edges, where they are settled
  function automatic logic [7:0] unknown_controls();
    return {$isunknown(req_ready), $isunknown(ret_valid), $isunknown(ret_status), $isunknown(rast_issue_ready),
            $isunknown(rast_ticket_valid), $isunknown(tile_cmd_ready), $isunknown(tile_rsp_valid),
            $isunknown(ring_out_valid)};
  endfunction

  task automatic count_unknown(int first, int last, int cycle);
    logic [7:0] unknown;
    unknown = unknown_controls();
    for (int index = first; index <= last; index++) begin
      if (unknown[7 - index]) begin
        if (unknown_cycles[index] == 0)
          first_unknown[index] = cycle;
        unknown_cycles[index]++;
      end
    end
  endtask

  always @(negedge clk) begin
    if (released_at > 0 && core_checks < CHECK_CYCLES) begin
      core_checks++;
      count_unknown(0, 6, core_checks);
    end
    if (first_known < 0 && unknown_controls() == 8'd0)
      first_known = int'($realtime);
  end

  always @(negedge ring_clk) begin
    if (released_at > 0 && ring_checks < CHECK_CYCLES / 5) begin
      ring_checks++;
      count_unknown(7, 7, ring_checks);
    end
  end

  // Hold both resets for their minimum length from an unknown state, then watch the outputs
  initial begin
    int failed;
    names = '{"req_ready", "ret_valid", "ret_status", "rast_issue_ready", "rast_ticket_valid",
              "tile_cmd_ready", "tile_rsp_valid", "ring_out_valid"};
    foreach (unknown_cycles[index])
      unknown_cycles[index] = 0;
    released_at = 0;
    core_checks = 0;
    ring_checks = 0;
    first_known = -1;
    $display("xprop: both resets low for %0.1f ns, %0d cycles of clk and %0d of ring_clk",
             RESET_LENGTH, int'(RESET_LENGTH / CLK_PERIOD), int'(RESET_LENGTH / RING_PERIOD));
    #0.2;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    released_at = int'($realtime);
    $display("xprop: resets released at %0.1f ns", $realtime);

    // Report each output that was unknown in any checked cycle
    wait (core_checks >= CHECK_CYCLES && ring_checks >= CHECK_CYCLES / 5);
    $display("xprop: %0d cycles of clk and %0d of ring_clk checked after release", core_checks, ring_checks);
    if (first_known >= 0)
      $display("xprop: every control output known from %0d ns", first_known);
    failed = 0;
    foreach (names[index]) begin
      if (unknown_cycles[index] != 0) begin
        $error("xprop: %s unknown in %0d of the checked cycles, first in cycle %0d after release",
               names[index], unknown_cycles[index], first_unknown[index]);
        failed++;
      end
    end
    if (failed != 0)
      $fatal(1, "XPROP FAIL: %0d of %0d control outputs unknown after reset", failed, $size(names));
    $display("XPROP PASS");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(RESET_LENGTH + 10.0 * CHECK_CYCLES * CLK_PERIOD);
    $fatal(1, "XPROP FAIL: watchdog after %0.1f ns", $realtime);
  end

endmodule
