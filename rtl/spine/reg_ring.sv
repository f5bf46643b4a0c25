// Register ring node
module reg_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  output logic        mbist_start,
  input  logic        mbist_running,
  input  logic        mbist_done,
  input  logic [31:0] mbist_fail,
  input  logic [15:0] mbist_cycles,
  input  logic [3:0]  order_error,
  output logic [3:0]  order_error_clear
);

  localparam logic [1:0] KIND_READ     = 2'd0;
  localparam logic [1:0] KIND_WRITE    = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_RING_STATUS = 8'h01;
  localparam logic [7:0] ADDR_MBIST_CTRL  = 8'h08;
  localparam logic [7:0] ADDR_ORDER_ERROR = 8'h0C;
  localparam logic [15:0] ID_VALUE = 16'hCA15;

  localparam logic [2:0] NODE_IDLE     = 3'd0;
  localparam logic [2:0] NODE_WAIT_IDLE = 3'd1;
  localparam logic [2:0] NODE_WAIT_ACK = 3'd2;
  localparam logic [2:0] NODE_HEADER   = 3'd3;
  localparam logic [2:0] NODE_DATA     = 3'd4;

  localparam logic [2:0] CORE_MBIST_CTRL  = 3'd0;
  localparam logic [2:0] CORE_FAIL_LO     = 3'd1;
  localparam logic [2:0] CORE_FAIL_HI     = 3'd2;
  localparam logic [2:0] CORE_CYCLES      = 3'd3;
  localparam logic [2:0] CORE_ORDER_ERROR = 3'd4;

  // Ring domain
  logic        in_valid_q;
  logic [15:0] in_data_q;
  logic        data_expected_q;
  logic        packet_taken_q;
  logic        header;
  logic        data_flit;
  logic [1:0]  kind;
  logic [5:0]  hops;
  logic        take_header;
  logic        take_data;
  logic        forward;
  logic [15:0] forward_data;
  logic [2:0]  node_state_q;
  logic [7:0]  access_addr_q;
  logic        access_write_q;
  logic [3:0]  access_wdata_q;
  logic [15:0] response_q;
  logic        core_register;
  logic [15:0] ring_register;
  logic        request_q;
  logic        core_out_of_reset;
  logic        core_in_reset;
  logic        ack_sync;
  logic [15:0] read_data_sync;

  // Core domain
  logic        request_sync;
  logic [2:0]  core_addr_sync;
  logic        core_write_sync;
  logic [3:0]  core_wdata_sync;
  logic        access;
  logic        access_done_q;
  logic        ack_q;
  logic [15:0] read_data;
  logic [15:0] read_data_q;
  logic        start_ignored_q;

  // Register the incoming flit
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid_q <= 1'b0;
      in_data_q <= 16'd0;
    end else begin
      in_valid_q <= ring_in_valid;
      in_data_q <= ring_in_data;
    end
  end

  // Split flits into headers and data flits
  assign header = in_valid_q & ~data_expected_q;
  assign data_flit = in_valid_q & data_expected_q;
  assign kind = in_data_q[15:14];
  assign hops = in_data_q[13:8];
  assign take_header = header & ((kind == KIND_READ) | (kind == KIND_WRITE)) & (hops == 6'd0);
  assign take_data = data_flit & packet_taken_q;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      data_expected_q <= 1'b0;
      packet_taken_q <= 1'b0;
    end else begin
      data_expected_q <= header;
      packet_taken_q <= take_header;
    end
  end

  // Forward other packets, counting down the hops of reads and writes
  assign forward = in_valid_q & ~take_header & ~take_data;
  assign forward_data = (header & ~kind[1]) ? {kind, hops - 6'd1, in_data_q[7:0]} : in_data_q;

  // Sort the taken address into ring and core registers
  assign core_register = (access_addr_q >= ADDR_MBIST_CTRL) & (access_addr_q <= ADDR_ORDER_ERROR);

  always_comb begin
    ring_register = 16'd0;
    if (!access_write_q && access_addr_q == ADDR_ID) begin
      ring_register = ID_VALUE;
    end
    if (!access_write_q && access_addr_q == ADDR_RING_STATUS) begin
      ring_register = {15'd0, core_in_reset};
    end
  end

  // Serve the taken access
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      node_state_q <= NODE_IDLE;
      access_addr_q <= 8'd0;
      access_write_q <= 1'b0;
      access_wdata_q <= 4'd0;
      response_q <= 16'd0;
      request_q <= 1'b0;
    end else begin
      case (node_state_q)
        NODE_IDLE: begin
          if (take_header) begin
            access_addr_q <= in_data_q[7:0];
            access_write_q <= kind == KIND_WRITE;
          end
          if (take_data) begin
            access_wdata_q <= in_data_q[3:0];
            node_state_q <= NODE_WAIT_IDLE;
          end
        end
        NODE_WAIT_IDLE: begin
          response_q <= ring_register;
          if (!core_register || core_in_reset) begin
            node_state_q <= NODE_HEADER;
          end else if (!ack_sync) begin
            request_q <= 1'b1;
            node_state_q <= NODE_WAIT_ACK;
          end
        end
        NODE_WAIT_ACK: begin
          if (core_in_reset) begin
            request_q <= 1'b0;
            response_q <= 16'd0;
            node_state_q <= NODE_HEADER;
          end else if (ack_sync) begin
            request_q <= 1'b0;
            response_q <= access_write_q ? 16'd0 : read_data_sync;
            node_state_q <= NODE_HEADER;
          end
        end
        NODE_HEADER: begin
          node_state_q <= NODE_DATA;
        end
        NODE_DATA: begin
          node_state_q <= NODE_IDLE;
        end
        default: begin
          node_state_q <= NODE_IDLE;
        end
      endcase
    end
  end

  // Drive the response ahead of forwarded flits
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 16'd0;
    end else if (node_state_q == NODE_HEADER) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= {KIND_RESPONSE, 6'd0, access_addr_q};
    end else if (node_state_q == NODE_DATA) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= response_q;
    end else begin
      ring_out_valid <= forward;
      ring_out_data <= forward ? forward_data : 16'd0;
    end
  end

  // Bring the core reset state and the acknowledge into the ring domain
  sync_cell u_core_reset_sync (
    .clk      (ring_clk),
    .data_in  (rst_n),
    .data_out (core_out_of_reset)
  );

  assign core_in_reset = ~core_out_of_reset;

  sync_cell u_ack_sync (
    .clk      (ring_clk),
    .data_in  (ack_q),
    .data_out (ack_sync)
  );

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_read_data_sync
    sync_cell u_sync (
      .clk      (ring_clk),
      .data_in  (read_data_q[bit_index]),
      .data_out (read_data_sync[bit_index])
    );
  end

  // Bring the request and its fields into the core domain
  sync_cell u_request_sync (
    .clk      (clk),
    .data_in  (request_q),
    .data_out (request_sync)
  );

  sync_cell u_write_sync (
    .clk      (clk),
    .data_in  (access_write_q),
    .data_out (core_write_sync)
  );

  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_addr_sync
    sync_cell u_sync (
      .clk      (clk),
      .data_in  (access_addr_q[bit_index]),
      .data_out (core_addr_sync[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_wdata_sync
    sync_cell u_sync (
      .clk      (clk),
      .data_in  (access_wdata_q[bit_index]),
      .data_out (core_wdata_sync[bit_index])
    );
  end

  // Select the core register, with the low address bits counting from MBIST_CTRL
  always_comb begin
    case (core_addr_sync)
      CORE_MBIST_CTRL:  read_data = {12'd0, start_ignored_q, mbist_fail != 32'd0, mbist_done, mbist_running};
      CORE_FAIL_LO:     read_data = mbist_fail[15:0];
      CORE_FAIL_HI:     read_data = mbist_fail[31:16];
      CORE_CYCLES:      read_data = mbist_cycles;
      CORE_ORDER_ERROR: read_data = {12'd0, order_error};
      default:          read_data = 16'd0;
    endcase
  end

  // Perform the access once, then raise the acknowledge with the read data already stable
  assign access = request_sync & ~access_done_q & ~ack_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_done_q <= 1'b0;
      ack_q <= 1'b0;
      mbist_start <= 1'b0;
      order_error_clear <= 4'd0;
    end else begin
      access_done_q <= access;
      ack_q <= access_done_q | (ack_q & request_sync);
      mbist_start <= access & core_write_sync & (core_addr_sync == CORE_MBIST_CTRL) & core_wdata_sync[0];
      order_error_clear <= core_wdata_sync & {4{access & core_write_sync & (core_addr_sync == CORE_ORDER_ERROR)}};
    end
  end

  // Record whether the last start found MBIST running, as the controller judges it one cycle after the write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_ignored_q <= 1'b0;
    end else if (mbist_start) begin
      start_ignored_q <= mbist_running;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      read_data_q <= read_data;
    end
  end

endmodule
