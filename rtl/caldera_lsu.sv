// Caldera-LSU top level
module caldera_lsu (
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [511:0] req_data,
  input  logic [9:0]   req_tag,
  input  logic [1:0]   req_op,
  input  logic [3:0]   req_lane_en,
  input  logic [4:0]   req_x,
  input  logic [4:0]   req_y,
  input  logic [1:0]   req_shape,
  input  logic [7:0]   req_sample,
  input  logic [11:0]  req_ticket,

  output logic         ret_valid,
  output logic [511:0] ret_data,
  output logic [9:0]   ret_tag,
  output logic [7:0]   ret_status,

  input  logic         rast_issue_valid,
  output logic         rast_issue_ready,
  input  logic [7:0]   rast_issue_quad,
  input  logic [3:0]   rast_issue_cover,
  output logic         rast_ticket_valid,
  output logic [11:0]  rast_ticket,
  input  logic         rast_release_valid,
  input  logic [7:0]   rast_release_quad,
  input  logic [3:0]   rast_release_cover,

  input  logic         tile_cmd_valid,
  output logic         tile_cmd_ready,
  input  logic         tile_cmd_write,
  input  logic [10:0]  tile_cmd_index,
  input  logic [255:0] tile_cmd_data,
  output logic         tile_rsp_valid,
  input  logic         tile_rsp_ready,
  output logic [255:0] tile_rsp_data,

  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // The spine chains on scan_in[103:64] are stitched after placement.
  input  logic [103:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [103:0] scan_out
);

  // Resets
  logic         port_rst_n;
  logic         core_rst_n;
  logic         ring_sync_rst_n;

  // Request path
  logic         head_valid;
  logic         head_pixel_load;
  logic [1:0]   head_op;
  logic [3:0]   head_lane_en;
  logic [15:0]  head_lane_bank;
  logic [31:0]  head_lane_addr;
  logic [7:0]   head_sample;
  logic [11:0]  head_ticket;
  logic [9:0]   head_tag;
  logic [511:0] head_data;
  logic         head_pop;
  logic         intake_empty;

  // Tile path
  logic         tile_valid;
  logic         tile_write;
  logic [10:0]  tile_index;
  logic [255:0] tile_data;
  logic         tile_pop;
  logic         tile_rsp_push;
  logic [255:0] tile_rsp_push_data;
  logic         commands_empty;
  logic         responses_empty;

  // Beats into the banks
  logic         beat_valid;
  logic         beat_tile;
  logic [1:0]   beat_op;
  logic [7:0]   beat_samples;
  logic [9:0]   beat_tag;
  logic         beat_last;
  logic [3:0]   bank_active;
  logic [31:0]  bank_addr;
  logic [15:0]  bank_lanes;
  logic [11:0]  bank_ticket;
  logic [15:0]  bank_lane_select;
  logic [3:0]   bank_tile_select;
  logic [511:0] bank_data;
  logic [3:0]   lane_in_credit;

  // Results out of the banks
  logic [3:0]   lane_out_valid;
  logic [3:0]   lane_out_replay;
  logic [3:0]   lane_out_tile;
  logic [15:0]  lane_out_lanes;
  logic [7:0]   lane_out_status;
  logic [511:0] lane_out_data;
  logic [39:0]  lane_out_tag;
  logic [3:0]   lane_out_beat_end;
  logic [3:0]   lane_out_last;
  logic [3:0]   lane_out_credit;
  logic [2:0]   return_owed;
  logic [2:0]   return_credit;
  logic [511:0] result_data;
  logic [15:0]  return_select;
  logic [511:0] return_data;
  logic         results_empty;

  // Order events
  logic [3:0]   order_issue_valid;
  logic [7:0]   order_issue_addr;
  logic [3:0]   order_issue_credit;
  logic [3:0]   order_ticket_valid;
  logic [11:0]  order_ticket;
  logic [3:0]   order_release_valid;
  logic [7:0]   order_release_addr;
  logic [3:0]   order_error;
  logic [3:0]   order_error_clear;

  // MBIST
  logic         mbist_start;
  logic         port_close;
  logic         bist_flush;
  logic         bist_active;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic         bist_wdata;
  logic         bist_check;
  logic         bist_expect;
  logic         bist_clear;
  logic [3:0]   bist_idle;
  logic [31:0]  bist_fail;
  logic         mbist_running;
  logic         mbist_done;
  logic [31:0]  mbist_fail;
  logic [15:0]  mbist_cycles;

  // Synchronize the core reset, ports first and the rest one edge later
  reset_sync u_core_reset_sync (
    .clk       (clk),
    .scan_mode (scan_mode),
    .rst_in_n  (rst_n),
    .rst_out_n (port_rst_n)
  );

  always_ff @(posedge clk) begin
    core_rst_n <= port_rst_n;
  end

  // Synchronize the ring reset
  reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .scan_mode (scan_mode),
    .rst_in_n  (ring_rst_n),
    .rst_out_n (ring_sync_rst_n)
  );

  // Request intake
  req_intake u_req_intake (
    .clk             (clk),
    .port_rst_n      (port_rst_n),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .port_close      (port_close),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_data        (req_data),
    .req_tag         (req_tag),
    .req_op          (req_op),
    .req_lane_en     (req_lane_en),
    .req_x           (req_x),
    .req_y           (req_y),
    .req_shape       (req_shape),
    .req_sample      (req_sample),
    .req_ticket      (req_ticket),
    .head_valid      (head_valid),
    .head_pixel_load (head_pixel_load),
    .head_op         (head_op),
    .head_lane_en    (head_lane_en),
    .head_lane_bank  (head_lane_bank),
    .head_lane_addr  (head_lane_addr),
    .head_sample     (head_sample),
    .head_ticket     (head_ticket),
    .head_tag        (head_tag),
    .head_data       (head_data),
    .head_pop        (head_pop),
    .intake_empty    (intake_empty)
  );

  // Tile port
  tile_port u_tile_port (
    .clk             (clk),
    .port_rst_n      (port_rst_n),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .port_close      (port_close),
    .tile_cmd_valid  (tile_cmd_valid),
    .tile_cmd_ready  (tile_cmd_ready),
    .tile_cmd_write  (tile_cmd_write),
    .tile_cmd_index  (tile_cmd_index),
    .tile_cmd_data   (tile_cmd_data),
    .tile_rsp_valid  (tile_rsp_valid),
    .tile_rsp_ready  (tile_rsp_ready),
    .tile_rsp_data   (tile_rsp_data),
    .head_valid      (tile_valid),
    .head_write      (tile_write),
    .head_index      (tile_index),
    .head_data       (tile_data),
    .head_pop        (tile_pop),
    .rsp_push        (tile_rsp_push),
    .rsp_push_data   (tile_rsp_push_data),
    .commands_empty  (commands_empty),
    .responses_empty (responses_empty)
  );

  // Conflict serializer
  conflict_serializer u_serializer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .head_valid       (head_valid),
    .head_pixel_load  (head_pixel_load),
    .head_op          (head_op),
    .head_lane_en     (head_lane_en),
    .head_lane_bank   (head_lane_bank),
    .head_lane_addr   (head_lane_addr),
    .head_sample      (head_sample),
    .head_ticket      (head_ticket),
    .head_tag         (head_tag),
    .head_pop         (head_pop),
    .tile_valid       (tile_valid),
    .tile_write       (tile_write),
    .tile_index       (tile_index),
    .tile_pop         (tile_pop),
    .lane_in_credit   (lane_in_credit),
    .return_owed      (return_owed),
    .return_credit    (return_credit),
    .beat_valid       (beat_valid),
    .beat_tile        (beat_tile),
    .beat_op          (beat_op),
    .beat_samples     (beat_samples),
    .beat_tag         (beat_tag),
    .beat_last        (beat_last),
    .bank_active      (bank_active),
    .bank_addr        (bank_addr),
    .bank_lanes       (bank_lanes),
    .bank_ticket      (bank_ticket),
    .bank_lane_select (bank_lane_select),
    .bank_tile_select (bank_tile_select)
  );

  // Lane crossbar
  lane_crossbar u_crossbar (
    .request_data     (head_data),
    .tile_data        (tile_data),
    .bank_lane_select (bank_lane_select),
    .bank_tile_select (bank_tile_select),
    .bank_data        (bank_data),
    .result_data      (result_data),
    .return_select    (return_select),
    .return_data      (return_data)
  );

  // Return assembly
  return_assembly u_return (
    .clk                (clk),
    .port_rst_n         (port_rst_n),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .lane_out_valid     (lane_out_valid),
    .lane_out_replay    (lane_out_replay),
    .lane_out_tile      (lane_out_tile),
    .lane_out_lanes     (lane_out_lanes),
    .lane_out_status    (lane_out_status),
    .lane_out_data      (lane_out_data),
    .lane_out_tag       (lane_out_tag),
    .lane_out_beat_end  (lane_out_beat_end),
    .lane_out_last      (lane_out_last),
    .lane_out_credit    (lane_out_credit),
    .return_owed        (return_owed),
    .return_credit      (return_credit),
    .result_data        (result_data),
    .return_select      (return_select),
    .return_data        (return_data),
    .ret_valid          (ret_valid),
    .ret_data           (ret_data),
    .ret_tag            (ret_tag),
    .ret_status         (ret_status),
    .tile_rsp_push      (tile_rsp_push),
    .tile_rsp_push_data (tile_rsp_push_data),
    .results_empty      (results_empty)
  );

  // Raster port
  raster_port u_raster_port (
    .clk                 (clk),
    .port_rst_n          (port_rst_n),
    .rst_n               (core_rst_n),
    .port_close          (port_close),
    .scan_en             (scan_en),
    .rast_issue_valid    (rast_issue_valid),
    .rast_issue_ready    (rast_issue_ready),
    .rast_issue_quad     (rast_issue_quad),
    .rast_issue_cover    (rast_issue_cover),
    .rast_ticket_valid   (rast_ticket_valid),
    .rast_ticket         (rast_ticket),
    .rast_release_valid  (rast_release_valid),
    .rast_release_quad   (rast_release_quad),
    .rast_release_cover  (rast_release_cover),
    .order_issue_valid   (order_issue_valid),
    .order_issue_addr    (order_issue_addr),
    .order_issue_credit  (order_issue_credit),
    .order_ticket_valid  (order_ticket_valid),
    .order_ticket        (order_ticket),
    .order_release_valid (order_release_valid),
    .order_release_addr  (order_release_addr)
  );

  // MBIST controller
  mbist_ctrl u_mbist (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .start         (mbist_start),
    .spine_empty   (intake_empty & commands_empty & results_empty & responses_empty),
    .bist_idle     (bist_idle),
    .bist_fail     (bist_fail),
    .port_close    (port_close),
    .bist_flush    (bist_flush),
    .bist_active   (bist_active),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .mbist_running (mbist_running),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .mbist_cycles  (mbist_cycles)
  );

  // Register ring node
  reg_ring u_reg_ring (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_sync_rst_n),
    .clk               (clk),
    .rst_n             (core_rst_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .mbist_start       (mbist_start),
    .mbist_running     (mbist_running),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .mbist_cycles      (mbist_cycles),
    .order_error       (order_error),
    .order_error_clear (order_error_clear)
  );

  // Bank 0
  lsu_bank u_bank0 (
    .lane_in_valid       (beat_valid),
    .lane_in_active      (bank_active[0]),
    .lane_in_tile        (beat_tile),
    .lane_in_op          (beat_op),
    .lane_in_addr        (bank_addr[7:0]),
    .lane_in_lanes       (bank_lanes[3:0]),
    .lane_in_samples     (beat_samples),
    .lane_in_ticket      (bank_ticket[2:0]),
    .lane_in_data        (bank_data[127:0]),
    .lane_in_tag         (beat_tag),
    .lane_in_last        (beat_last),
    .lane_in_credit      (lane_in_credit[0]),
    .lane_out_valid      (lane_out_valid[0]),
    .lane_out_replay     (lane_out_replay[0]),
    .lane_out_tile       (lane_out_tile[0]),
    .lane_out_lanes      (lane_out_lanes[3:0]),
    .lane_out_status     (lane_out_status[1:0]),
    .lane_out_data       (lane_out_data[127:0]),
    .lane_out_tag        (lane_out_tag[9:0]),
    .lane_out_beat_end   (lane_out_beat_end[0]),
    .lane_out_last       (lane_out_last[0]),
    .lane_out_credit     (lane_out_credit[0]),
    .order_issue_valid   (order_issue_valid[0]),
    .order_issue_addr    (order_issue_addr),
    .order_issue_credit  (order_issue_credit[0]),
    .order_ticket_valid  (order_ticket_valid[0]),
    .order_ticket        (order_ticket[2:0]),
    .order_release_valid (order_release_valid[0]),
    .order_release_addr  (order_release_addr),
    .order_error         (order_error[0]),
    .order_error_clear   (order_error_clear[0]),
    .bist_flush          (bist_flush),
    .bist_idle           (bist_idle[0]),
    .bist_active         (bist_active),
    .bist_ce             (bist_ce),
    .bist_we             (bist_we),
    .bist_addr           (bist_addr),
    .bist_wdata          (bist_wdata),
    .bist_check          (bist_check),
    .bist_expect         (bist_expect),
    .bist_clear          (bist_clear),
    .bist_fail           (bist_fail[7:0]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[15:0]),
    .scan_out            (scan_out[15:0]),
    .clk                 (clk),
    .rst_n               (core_rst_n)
  );

  // Bank 1
  lsu_bank u_bank1 (
    .lane_in_valid       (beat_valid),
    .lane_in_active      (bank_active[1]),
    .lane_in_tile        (beat_tile),
    .lane_in_op          (beat_op),
    .lane_in_addr        (bank_addr[15:8]),
    .lane_in_lanes       (bank_lanes[7:4]),
    .lane_in_samples     (beat_samples),
    .lane_in_ticket      (bank_ticket[5:3]),
    .lane_in_data        (bank_data[255:128]),
    .lane_in_tag         (beat_tag),
    .lane_in_last        (beat_last),
    .lane_in_credit      (lane_in_credit[1]),
    .lane_out_valid      (lane_out_valid[1]),
    .lane_out_replay     (lane_out_replay[1]),
    .lane_out_tile       (lane_out_tile[1]),
    .lane_out_lanes      (lane_out_lanes[7:4]),
    .lane_out_status     (lane_out_status[3:2]),
    .lane_out_data       (lane_out_data[255:128]),
    .lane_out_tag        (lane_out_tag[19:10]),
    .lane_out_beat_end   (lane_out_beat_end[1]),
    .lane_out_last       (lane_out_last[1]),
    .lane_out_credit     (lane_out_credit[1]),
    .order_issue_valid   (order_issue_valid[1]),
    .order_issue_addr    (order_issue_addr),
    .order_issue_credit  (order_issue_credit[1]),
    .order_ticket_valid  (order_ticket_valid[1]),
    .order_ticket        (order_ticket[5:3]),
    .order_release_valid (order_release_valid[1]),
    .order_release_addr  (order_release_addr),
    .order_error         (order_error[1]),
    .order_error_clear   (order_error_clear[1]),
    .bist_flush          (bist_flush),
    .bist_idle           (bist_idle[1]),
    .bist_active         (bist_active),
    .bist_ce             (bist_ce),
    .bist_we             (bist_we),
    .bist_addr           (bist_addr),
    .bist_wdata          (bist_wdata),
    .bist_check          (bist_check),
    .bist_expect         (bist_expect),
    .bist_clear          (bist_clear),
    .bist_fail           (bist_fail[15:8]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[31:16]),
    .scan_out            (scan_out[31:16]),
    .clk                 (clk),
    .rst_n               (core_rst_n)
  );

  // Bank 2
  lsu_bank u_bank2 (
    .lane_in_valid       (beat_valid),
    .lane_in_active      (bank_active[2]),
    .lane_in_tile        (beat_tile),
    .lane_in_op          (beat_op),
    .lane_in_addr        (bank_addr[23:16]),
    .lane_in_lanes       (bank_lanes[11:8]),
    .lane_in_samples     (beat_samples),
    .lane_in_ticket      (bank_ticket[8:6]),
    .lane_in_data        (bank_data[383:256]),
    .lane_in_tag         (beat_tag),
    .lane_in_last        (beat_last),
    .lane_in_credit      (lane_in_credit[2]),
    .lane_out_valid      (lane_out_valid[2]),
    .lane_out_replay     (lane_out_replay[2]),
    .lane_out_tile       (lane_out_tile[2]),
    .lane_out_lanes      (lane_out_lanes[11:8]),
    .lane_out_status     (lane_out_status[5:4]),
    .lane_out_data       (lane_out_data[383:256]),
    .lane_out_tag        (lane_out_tag[29:20]),
    .lane_out_beat_end   (lane_out_beat_end[2]),
    .lane_out_last       (lane_out_last[2]),
    .lane_out_credit     (lane_out_credit[2]),
    .order_issue_valid   (order_issue_valid[2]),
    .order_issue_addr    (order_issue_addr),
    .order_issue_credit  (order_issue_credit[2]),
    .order_ticket_valid  (order_ticket_valid[2]),
    .order_ticket        (order_ticket[8:6]),
    .order_release_valid (order_release_valid[2]),
    .order_release_addr  (order_release_addr),
    .order_error         (order_error[2]),
    .order_error_clear   (order_error_clear[2]),
    .bist_flush          (bist_flush),
    .bist_idle           (bist_idle[2]),
    .bist_active         (bist_active),
    .bist_ce             (bist_ce),
    .bist_we             (bist_we),
    .bist_addr           (bist_addr),
    .bist_wdata          (bist_wdata),
    .bist_check          (bist_check),
    .bist_expect         (bist_expect),
    .bist_clear          (bist_clear),
    .bist_fail           (bist_fail[23:16]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[47:32]),
    .scan_out            (scan_out[47:32]),
    .clk                 (clk),
    .rst_n               (core_rst_n)
  );

  // Bank 3
  lsu_bank u_bank3 (
    .lane_in_valid       (beat_valid),
    .lane_in_active      (bank_active[3]),
    .lane_in_tile        (beat_tile),
    .lane_in_op          (beat_op),
    .lane_in_addr        (bank_addr[31:24]),
    .lane_in_lanes       (bank_lanes[15:12]),
    .lane_in_samples     (beat_samples),
    .lane_in_ticket      (bank_ticket[11:9]),
    .lane_in_data        (bank_data[511:384]),
    .lane_in_tag         (beat_tag),
    .lane_in_last        (beat_last),
    .lane_in_credit      (lane_in_credit[3]),
    .lane_out_valid      (lane_out_valid[3]),
    .lane_out_replay     (lane_out_replay[3]),
    .lane_out_tile       (lane_out_tile[3]),
    .lane_out_lanes      (lane_out_lanes[15:12]),
    .lane_out_status     (lane_out_status[7:6]),
    .lane_out_data       (lane_out_data[511:384]),
    .lane_out_tag        (lane_out_tag[39:30]),
    .lane_out_beat_end   (lane_out_beat_end[3]),
    .lane_out_last       (lane_out_last[3]),
    .lane_out_credit     (lane_out_credit[3]),
    .order_issue_valid   (order_issue_valid[3]),
    .order_issue_addr    (order_issue_addr),
    .order_issue_credit  (order_issue_credit[3]),
    .order_ticket_valid  (order_ticket_valid[3]),
    .order_ticket        (order_ticket[11:9]),
    .order_release_valid (order_release_valid[3]),
    .order_release_addr  (order_release_addr),
    .order_error         (order_error[3]),
    .order_error_clear   (order_error_clear[3]),
    .bist_flush          (bist_flush),
    .bist_idle           (bist_idle[3]),
    .bist_active         (bist_active),
    .bist_ce             (bist_ce),
    .bist_we             (bist_we),
    .bist_addr           (bist_addr),
    .bist_wdata          (bist_wdata),
    .bist_check          (bist_check),
    .bist_expect         (bist_expect),
    .bist_clear          (bist_clear),
    .bist_fail           (bist_fail[31:24]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[63:48]),
    .scan_out            (scan_out[63:48]),
    .clk                 (clk),
    .rst_n               (core_rst_n)
  );

  // Tie the spine chains low until they are stitched after placement
  assign scan_out[103:64] = 40'd0;

endmodule
