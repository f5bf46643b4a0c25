// Tile memory bank partition

module lsu_bank #(
  parameter int REPLAY_DEPTH = 10,
  parameter int SCAN_CHAINS = 16,
  parameter int RESULT_SLOTS = 8,
  parameter int LANE_CREDITS = 3,
  parameter int ISSUE_CREDITS = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Lanes into the bank
  input  logic                   lane_in_valid,
  input  logic                   lane_in_active,
  input  logic                   lane_in_tile,
  input  logic [1:0]             lane_in_op,
  input  logic [7:0]             lane_in_addr,
  input  logic [3:0]             lane_in_lanes,
  input  logic [7:0]             lane_in_samples,
  input  logic [2:0]             lane_in_ticket,
  input  logic [127:0]           lane_in_data,
  input  logic [9:0]             lane_in_tag,
  input  logic                   lane_in_last,
  output logic                   lane_in_credit,

  // Results out of the bank
  output logic                   lane_out_valid,
  output logic                   lane_out_replay,
  output logic                   lane_out_tile,
  output logic [3:0]             lane_out_lanes,
  output logic [1:0]             lane_out_status,
  output logic [127:0]           lane_out_data,
  output logic [9:0]             lane_out_tag,
  output logic                   lane_out_beat_end,
  output logic                   lane_out_last,
  input  logic                   lane_out_credit,

  // Order events
  input  logic                   order_issue_valid,
  input  logic [7:0]             order_issue_addr,
  output logic                   order_issue_credit,
  output logic                   order_ticket_valid,
  output logic [2:0]             order_ticket,
  input  logic                   order_release_valid,
  input  logic [7:0]             order_release_addr,
  output logic                   order_error,
  input  logic                   order_error_clear,

  // MBIST
  input  logic                   bist_flush,
  output logic                   bist_idle,
  input  logic                   bist_active,
  input  logic                   bist_ce,
  input  logic                   bist_we,
  input  logic [7:0]             bist_addr,
  input  logic                   bist_wdata,
  input  logic                   bist_check,
  input  logic                   bist_expect,
  input  logic                   bist_clear,
  output logic [7:0]             bist_fail,

  // Scan
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan chains are stitched after placement, so these inputs have no load yet.
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic         reset;

  logic         bist_flush_q;
  logic         bist_active_q;
  logic         bist_ce_q;
  logic         bist_we_q;
  logic [7:0]   bist_addr_q;
  logic         bist_wdata_q;
  logic         bist_check_q;
  logic         bist_expect_q;
  logic         bist_clear_q;

  logic [7:0]   check_addr;
  logic [2:0]   check_ticket;
  logic         check_oldest;
  logic         check_in_flight;
  logic [2:0]   check_distance;
  logic         pixel_release_valid;
  logic [7:0]   pixel_release_addr;

  logic [7:0]   flag_read_addr;
  logic         flag_uniform;
  logic         flag_write_en;
  logic         flag_write_value;

  logic         park_reserve;
  logic         park_valid;
  logic [2:0]   park_distance;
  logic [1:0]   park_op;
  logic [3:0]   park_lanes;
  logic [7:0]   park_samples;
  logic [9:0]   park_tag;
  logic         queue_full;
  logic         queue_empty;
  logic         replay_valid;
  logic         replay_retry;
  logic [7:0]   replay_addr;
  logic [1:0]   replay_op;
  logic [3:0]   replay_lanes;
  logic [7:0]   replay_samples;
  logic [127:0] replay_data;
  logic [9:0]   replay_tag;
  logic         replay_wake;
  logic         replay_block;
  logic         check_release;
  logic         replay_consume;

  logic [3:0]   macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;
  logic [3:0]   macro_copy;
  logic [511:0] macro_rdata;

  logic         ram_ce [8];
  logic         ram_we [8];
  logic [7:0]   ram_addr [8];
  logic [63:0]  ram_wd [8];
  logic [63:0]  ram_rd [8];

  // Register the reset
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // Register the MBIST pins
  always_ff @(posedge clk) begin
    if (reset) begin
      bist_flush_q <= 1'b0;
      bist_active_q <= 1'b0;
      bist_ce_q <= 1'b0;
      bist_check_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      bist_flush_q <= bist_flush;
      bist_active_q <= bist_active;
      bist_ce_q <= bist_ce;
      bist_check_q <= bist_check;
      bist_clear_q <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    bist_we_q <= bist_we;
    bist_addr_q <= bist_addr;
    bist_wdata_q <= bist_wdata;
    bist_expect_q <= bist_expect;
  end

  // Lane pipeline
  bank_pipe #(
    .RESULT_SLOTS (RESULT_SLOTS),
    .LANE_CREDITS (LANE_CREDITS)
  ) u_pipe (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .lane_in_valid     (lane_in_valid),
    .lane_in_active    (lane_in_active),
    .lane_in_tile      (lane_in_tile),
    .lane_in_op        (lane_in_op),
    .lane_in_addr      (lane_in_addr),
    .lane_in_lanes     (lane_in_lanes),
    .lane_in_samples   (lane_in_samples),
    .lane_in_ticket    (lane_in_ticket),
    .lane_in_data      (lane_in_data),
    .lane_in_tag       (lane_in_tag),
    .lane_in_last      (lane_in_last),
    .lane_in_credit    (lane_in_credit),
    .lane_out_valid    (lane_out_valid),
    .lane_out_replay   (lane_out_replay),
    .lane_out_tile     (lane_out_tile),
    .lane_out_lanes    (lane_out_lanes),
    .lane_out_status   (lane_out_status),
    .lane_out_data     (lane_out_data),
    .lane_out_tag      (lane_out_tag),
    .lane_out_beat_end (lane_out_beat_end),
    .lane_out_last     (lane_out_last),
    .lane_out_credit   (lane_out_credit),
    .check_addr        (check_addr),
    .check_ticket      (check_ticket),
    .check_oldest      (check_oldest),
    .check_in_flight   (check_in_flight),
    .check_release     (check_release),
    .check_distance    (check_distance),
    .flag_read_addr    (flag_read_addr),
    .flag_uniform      (flag_uniform),
    .flag_write_en     (flag_write_en),
    .flag_write_value  (flag_write_value),
    .park_reserve      (park_reserve),
    .park_valid        (park_valid),
    .park_distance     (park_distance),
    .park_op           (park_op),
    .park_lanes        (park_lanes),
    .park_samples      (park_samples),
    .park_tag          (park_tag),
    .queue_full        (queue_full),
    .queue_empty       (queue_empty),
    .replay_valid      (replay_valid),
    .replay_retry      (replay_retry),
    .replay_addr       (replay_addr),
    .replay_op         (replay_op),
    .replay_lanes      (replay_lanes),
    .replay_samples    (replay_samples),
    .replay_data       (replay_data),
    .replay_tag        (replay_tag),
    .replay_wake       (replay_wake),
    .replay_block      (replay_block),
    .replay_consume    (replay_consume),
    .bist_flush        (bist_flush_q),
    .bist_active       (bist_active_q),
    .bist_idle         (bist_idle),
    .macro_ce          (macro_ce),
    .macro_we          (macro_we),
    .macro_addr        (macro_addr),
    .macro_wdata       (macro_wdata),
    .macro_copy        (macro_copy),
    .macro_rdata       (macro_rdata)
  );

  // Uniform flags
  uniform_flags u_flags (
    .clk          (clk),
    .reset        (reset),
    .clear_all    (bist_active_q),
    .read_addr    (flag_read_addr),
    .read_uniform (flag_uniform),
    .write_en     (flag_write_en),
    .write_addr   (macro_addr),
    .write_value  (flag_write_value)
  );

  // Raster order interlock
  order_interlock #(
    .ISSUE_CREDITS (ISSUE_CREDITS)
  ) u_interlock (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .order_issue_valid   (order_issue_valid),
    .order_issue_addr    (order_issue_addr),
    .order_issue_credit  (order_issue_credit),
    .order_ticket_valid  (order_ticket_valid),
    .order_ticket        (order_ticket),
    .order_release_valid (order_release_valid),
    .order_release_addr  (order_release_addr),
    .order_error         (order_error),
    .order_error_clear   (order_error_clear),
    .pixel_release_valid (pixel_release_valid),
    .pixel_release_addr  (pixel_release_addr),
    .check_addr          (check_addr),
    .check_ticket        (check_ticket),
    .check_oldest        (check_oldest),
    .check_in_flight     (check_in_flight),
    .check_release       (check_release),
    .check_distance      (check_distance)
  );

  // Replay queue
  replay_queue #(
    .REPLAY_DEPTH (REPLAY_DEPTH)
  ) u_replay (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .park_reserve     (park_reserve),
    .park_valid       (park_valid),
    .park_addr        (macro_addr),
    .park_distance    (park_distance),
    .park_op          (park_op),
    .park_lanes       (park_lanes),
    .park_samples     (park_samples),
    .park_data        (macro_wdata),
    .park_tag         (park_tag),
    .queue_full       (queue_full),
    .queue_empty      (queue_empty),
    .release_valid    (pixel_release_valid),
    .release_addr     (pixel_release_addr),
    .flush            (bist_flush_q),
    .replay_valid     (replay_valid),
    .replay_retry     (replay_retry),
    .replay_addr      (replay_addr),
    .replay_op        (replay_op),
    .replay_lanes     (replay_lanes),
    .replay_samples   (replay_samples),
    .replay_data      (replay_data),
    .replay_tag       (replay_tag),
    .replay_wake      (replay_wake),
    .replay_block     (replay_block),
    .replay_consume   (replay_consume)
  );

  // Macros and collars
  // Macro m holds half m % 2 of sample m / 2. An expansion writes the other
  // samples from the read data of the sample 0 macro of the same half.
  bist_collar u_collar0 (
    .clk         (clk),
    .reset       (reset),
    .func_ce     (macro_ce[0]),
    .func_we     (macro_we),
    .func_addr   (macro_addr),
    .func_wdata  (macro_wdata[63:0]),
    .copy_en     (macro_copy[0]),
    .copy_data   (ram_rd[0]),
    .bist_active (bist_active_q),
    .bist_ce     (bist_ce_q),
    .bist_we     (bist_we_q),
    .bist_addr   (bist_addr_q),
    .bist_wdata  (bist_wdata_q),
    .bist_check  (bist_check_q),
    .bist_expect (bist_expect_q),
    .bist_clear  (bist_clear_q),
    .bist_fail   (bist_fail[0]),
    .ce_in       (ram_ce[0]),
    .we_in       (ram_we[0]),
    .addr_in     (ram_addr[0]),
    .wd_in       (ram_wd[0]),
    .rd_out      (ram_rd[0])
  );

  tile_ram u_ram0 (
    .clk     (clk),
    .ce_in   (ram_ce[0]),
    .we_in   (ram_we[0]),
    .addr_in (ram_addr[0]),
    .wd_in   (ram_wd[0]),
    .rd_out  (ram_rd[0])
  );

  bist_collar u_collar1 (
    .clk         (clk),
    .reset       (reset),
    .func_ce     (macro_ce[0]),
    .func_we     (macro_we),
    .func_addr   (macro_addr),
    .func_wdata  (macro_wdata[127:64]),
    .copy_en     (macro_copy[0]),
    .copy_data   (ram_rd[1]),
    .bist_active (bist_active_q),
    .bist_ce     (bist_ce_q),
    .bist_we     (bist_we_q),
    .bist_addr   (bist_addr_q),
    .bist_wdata  (bist_wdata_q),
    .bist_check  (bist_check_q),
    .bist_expect (bist_expect_q),
    .bist_clear  (bist_clear_q),
    .bist_fail   (bist_fail[1]),
    .ce_in       (ram_ce[1]),
    .we_in       (ram_we[1]),
    .addr_in     (ram_addr[1]),
    .wd_in       (ram_wd[1]),
    .rd_out      (ram_rd[1])
  );

  tile_ram u_ram1 (
    .clk     (clk),
    .ce_in   (ram_ce[1]),
    .we_in   (ram_we[1]),
    .addr_in (ram_addr[1]),
    .wd_in   (ram_wd[1]),
    .rd_out  (ram_rd[1])
  );

  bist_collar u_collar2 (
    .clk         (clk),
    .reset       (reset),
    .func_ce     (macro_ce[1]),
    .func_we     (macro_we),
    .func_addr   (macro_addr),
    .func_wdata  (macro_wdata[63:0]),
    .copy_en     (macro_copy[1]),
    .copy_data   (ram_rd[0]),
    .bist_active (bist_active_q),
    .bist_ce     (bist_ce_q),
    .bist_we     (bist_we_q),
    .bist_addr   (bist_addr_q),
    .bist_wdata  (bist_wdata_q),
    .bist_check  (bist_check_q),
    .bist_expect (bist_expect_q),
    .bist_clear  (bist_clear_q),
    .bist_fail   (bist_fail[2]),
    .ce_in       (ram_ce[2]),
    .we_in       (ram_we[2]),
    .addr_in     (ram_addr[2]),
    .wd_in       (ram_wd[2]),
    .rd_out      (ram_rd[2])
  );

  tile_ram u_ram2 (
    .clk     (clk),
    .ce_in   (ram_ce[2]),
    .we_in   (ram_we[2]),
    .addr_in (ram_addr[2]),
    .wd_in   (ram_wd[2]),
    .rd_out  (ram_rd[2])
  );

  bist_collar u_collar3 (
    .clk         (clk),
    .reset       (reset),
    .func_ce     (macro_ce[1]),
    .func_we     (macro_we),
    .func_addr   (macro_addr),
    .func_wdata  (macro_wdata[127:64]),
    .copy_en     (macro_copy[1]),
    .copy_data   (ram_rd[1]),
    .bist_active (bist_active_q),
    .bist_ce     (bist_ce_q),
    .bist_we     (bist_we_q),
    .bist_addr   (bist_addr_q),
    .bist_wdata  (bist_wdata_q),
    .bist_check  (bist_check_q),
    .bist_expect (bist_expect_q),
    .bist_clear  (bist_clear_q),
    .bist_fail   (bist_fail[3]),
    .ce_in       (ram_ce[3]),
    .we_in       (ram_we[3]),
    .addr_in     (ram_addr[3]),
    .wd_in       (ram_wd[3]),
    .rd_out      (ram_rd[3])
  );

  tile_ram u_ram3 (
    .clk     (clk),
    .ce_in   (ram_ce[3]),
    .we_in   (ram_we[3]),
    .addr_in (ram_addr[3]),
    .wd_in   (ram_wd[3]),
    .rd_out  (ram_rd[3])
  );

  bist_collar u_collar4 (
    .clk         (clk),
    .reset       (reset),
    .func_ce     (macro_ce[2]),
    .func_we     (macro_we),
    .func_addr   (macro_addr),
    .func_wdata  (macro_wdata[63:0]),
    .copy_en     (macro_copy[2]),
    .copy_data   (ram_rd[0]),
    .bist_active (bist_active_q),
    .bist_ce     (bist_ce_q),
    .bist_we     (bist_we_q),
    .bist_addr   (bist_addr_q),
    .bist_wdata  (bist_wdata_q),
    .bist_check  (bist_check_q),
    .bist_expect (bist_expect_q),
    .bist_clear  (bist_clear_q),
    .bist_fail   (bist_fail[4]),
    .ce_in       (ram_ce[4]),
    .we_in       (ram_we[4]),
    .addr_in     (ram_addr[4]),
    .wd_in       (ram_wd[4]),
    .rd_out      (ram_rd[4])
  );

  tile_ram u_ram4 (
    .clk     (clk),
    .ce_in   (ram_ce[4]),
    .we_in   (ram_we[4]),
    .addr_in (ram_addr[4]),
    .wd_in   (ram_wd[4]),
    .rd_out  (ram_rd[4])
  );

  bist_collar u_collar5 (
    .clk         (clk),
    .reset       (reset),
    .func_ce     (macro_ce[2]),
    .func_we     (macro_we),
    .func_addr   (macro_addr),
    .func_wdata  (macro_wdata[127:64]),
    .copy_en     (macro_copy[2]),
    .copy_data   (ram_rd[1]),
    .bist_active (bist_active_q),
    .bist_ce     (bist_ce_q),
    .bist_we     (bist_we_q),
    .bist_addr   (bist_addr_q),
    .bist_wdata  (bist_wdata_q),
    .bist_check  (bist_check_q),
    .bist_expect (bist_expect_q),
    .bist_clear  (bist_clear_q),
    .bist_fail   (bist_fail[5]),
    .ce_in       (ram_ce[5]),
    .we_in       (ram_we[5]),
    .addr_in     (ram_addr[5]),
    .wd_in       (ram_wd[5]),
    .rd_out      (ram_rd[5])
  );

  tile_ram u_ram5 (
    .clk     (clk),
    .ce_in   (ram_ce[5]),
    .we_in   (ram_we[5]),
    .addr_in (ram_addr[5]),
    .wd_in   (ram_wd[5]),
    .rd_out  (ram_rd[5])
  );

  bist_collar u_collar6 (
    .clk         (clk),
    .reset       (reset),
    .func_ce     (macro_ce[3]),
    .func_we     (macro_we),
    .func_addr   (macro_addr),
    .func_wdata  (macro_wdata[63:0]),
    .copy_en     (macro_copy[3]),
    .copy_data   (ram_rd[0]),
    .bist_active (bist_active_q),
    .bist_ce     (bist_ce_q),
    .bist_we     (bist_we_q),
    .bist_addr   (bist_addr_q),
    .bist_wdata  (bist_wdata_q),
    .bist_check  (bist_check_q),
    .bist_expect (bist_expect_q),
    .bist_clear  (bist_clear_q),
    .bist_fail   (bist_fail[6]),
    .ce_in       (ram_ce[6]),
    .we_in       (ram_we[6]),
    .addr_in     (ram_addr[6]),
    .wd_in       (ram_wd[6]),
    .rd_out      (ram_rd[6])
  );

  tile_ram u_ram6 (
    .clk     (clk),
    .ce_in   (ram_ce[6]),
    .we_in   (ram_we[6]),
    .addr_in (ram_addr[6]),
    .wd_in   (ram_wd[6]),
    .rd_out  (ram_rd[6])
  );

  bist_collar u_collar7 (
    .clk         (clk),
    .reset       (reset),
    .func_ce     (macro_ce[3]),
    .func_we     (macro_we),
    .func_addr   (macro_addr),
    .func_wdata  (macro_wdata[127:64]),
    .copy_en     (macro_copy[3]),
    .copy_data   (ram_rd[1]),
    .bist_active (bist_active_q),
    .bist_ce     (bist_ce_q),
    .bist_we     (bist_we_q),
    .bist_addr   (bist_addr_q),
    .bist_wdata  (bist_wdata_q),
    .bist_check  (bist_check_q),
    .bist_expect (bist_expect_q),
    .bist_clear  (bist_clear_q),
    .bist_fail   (bist_fail[7]),
    .ce_in       (ram_ce[7]),
    .we_in       (ram_we[7]),
    .addr_in     (ram_addr[7]),
    .wd_in       (ram_wd[7]),
    .rd_out      (ram_rd[7])
  );

  tile_ram u_ram7 (
    .clk     (clk),
    .ce_in   (ram_ce[7]),
    .we_in   (ram_we[7]),
    .addr_in (ram_addr[7]),
    .wd_in   (ram_wd[7]),
    .rd_out  (ram_rd[7])
  );

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      macro_rdata[64*m +: 64] = ram_rd[m];
    end
  end

  // Tie off the scan outputs until the chains are stitched
  assign scan_out = '0;

endmodule
