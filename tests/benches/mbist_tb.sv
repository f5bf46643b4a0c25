// MBIST over the register ring
`timescale 1ns/1ps

module mbist_tb;

  localparam real CLK_PERIOD = 1.0;
  localparam real RING_PERIOD = 5.0;
  localparam real RESET_LENGTH = 40.0;
  localparam int  RESPONSE_LIMIT = 70;
  localparam int  POLL_LIMIT = 60;
  localparam int  MARCH_CYCLES = 2560;
  localparam int  CYCLE_LIMIT = 2999;

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_MBIST_CTRL = 8'h08;
  localparam logic [7:0] ADDR_MBIST_FAIL_LO = 8'h09;
  localparam logic [7:0] ADDR_MBIST_FAIL_HI = 8'h0A;
  localparam logic [7:0] ADDR_MBIST_CYCLES = 8'h0B;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = 16'd0;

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
    .tile_rsp_ready     (1'b1),
    .tile_rsp_data      (tile_rsp_data),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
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

  // Send one access as the ring master and wait for its response
  task automatic ring_access(logic [1:0] kind, logic [7:0] address, logic [15:0] write_data,
                             output logic [15:0] read_data);
    int waited;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {kind, 6'd0, address};
    @(negedge ring_clk);
    ring_in_data = write_data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 16'd0;

    // Take the header, then the data flit in the next cycle
    waited = 0;
    while (ring_out_valid !== 1'b1 && waited < RESPONSE_LIMIT) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_out_valid !== 1'b1)
      $fatal(1, "MBIST FAIL: no response to the access of register %h", address);
    if (ring_out_data !== {KIND_RESPONSE, 6'd0, address})
      $fatal(1, "MBIST FAIL: response header %h to the access of register %h", ring_out_data, address);
    @(negedge ring_clk);
    if (ring_out_valid !== 1'b1 || $isunknown(ring_out_data))
      $fatal(1, "MBIST FAIL: response data flit %b/%h to the access of register %h", ring_out_valid, ring_out_data, address);
    read_data = ring_out_data;
  endtask

  task automatic ring_read(logic [7:0] address, output logic [15:0] value);
    ring_access(KIND_READ, address, 16'd0, value);
  endtask

  task automatic ring_write(logic [7:0] address, logic [15:0] value);
    logic [15:0] unused;
    ring_access(KIND_WRITE, address, value, unused);
  endtask

  // Run MBIST and judge the fail flags against the one expected macro, if any
  initial begin
    logic [15:0] value;
    logic [15:0] fail_lo;
    logic [15:0] fail_hi;
    logic [15:0] cycles;
    logic [31:0] expected;
    int          expected_macro;
    int          polls;
    int          errors;

    expected = 32'd0;
    if ($value$plusargs("expect_fail=%d", expected_macro)) begin
      if (expected_macro < 0 || expected_macro > 31)
        $fatal(1, "MBIST FAIL: +expect_fail=%0d is not a macro number", expected_macro);
      expected[expected_macro] = 1'b1;
      $display("mbist: expecting macro %0d alone to fail", expected_macro);
    end else begin
      $display("mbist: expecting every macro to pass");
    end

    // Reset both domains together and let the synchronizers settle
    #0.2;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (10) @(negedge ring_clk);
    $display("mbist: out of reset at %0.1f ns", $realtime);

    ring_read(ADDR_ID, value);
    if (value !== 16'hCA15)
      $fatal(1, "MBIST FAIL: ID reads %h", value);

    // Start the March and poll until it is done
    ring_write(ADDR_MBIST_CTRL, 16'h0001);
    $display("mbist: started at %0.1f ns", $realtime);
    polls = 0;
    do begin
      repeat (20) @(negedge ring_clk);
      ring_read(ADDR_MBIST_CTRL, value);
      polls++;
    end while (value[1] !== 1'b1 && polls < POLL_LIMIT);
    if (value[1] !== 1'b1)
      $fatal(1, "MBIST FAIL: MBIST_CTRL reads %h after %0d polls", value, polls);
    $display("mbist: done at %0.1f ns, MBIST_CTRL %h", $realtime, value);

    ring_read(ADDR_MBIST_FAIL_LO, fail_lo);
    ring_read(ADDR_MBIST_FAIL_HI, fail_hi);
    ring_read(ADDR_MBIST_CYCLES, cycles);
    $display("mbist: MBIST_FAIL_HI %h, MBIST_FAIL_LO %h, MBIST_CYCLES %0d", fail_hi, fail_lo, cycles);

    // Judge the flags, the summary bit and the length
    errors = 0;
    if ({fail_hi, fail_lo} !== expected) begin
      $error("mbist: fail flags %h, expected %h", {fail_hi, fail_lo}, expected);
      errors++;
    end
    if (value[0] !== 1'b0 || value[2] !== (expected != 32'd0)) begin
      $error("mbist: MBIST_CTRL %h, expected running 0 and failed %0d", value, expected != 32'd0);
      errors++;
    end
    if ($isunknown(cycles) || cycles < MARCH_CYCLES || cycles > CYCLE_LIMIT) begin
      $error("mbist: MBIST_CYCLES %0d outside %0d to %0d", cycles, MARCH_CYCLES, CYCLE_LIMIT);
      errors++;
    end
    if (errors != 0)
      $fatal(1, "MBIST FAIL");
    $display("MBIST PASS");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(20000.0 * CLK_PERIOD);
    $fatal(1, "MBIST FAIL: watchdog after %0.1f ns", $realtime);
  end

endmodule
