// Request intake
module req_intake (
  input  logic         clk,
  input  logic         port_rst_n,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         port_close,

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

  output logic         head_valid,
  output logic         head_pixel_load,
  output logic [1:0]   head_op,
  output logic [3:0]   head_lane_en,
  output logic [15:0]  head_lane_bank,
  output logic [31:0]  head_lane_addr,
  output logic [7:0]   head_sample,
  output logic [11:0]  head_ticket,
  output logic [9:0]   head_tag,
  output logic [511:0] head_data,
  input  logic         head_pop,

  output logic         intake_empty
);

  localparam logic [1:0] OP_LOAD      = 2'd0;
  localparam logic [1:0] OP_RESERVED  = 2'd3;
  localparam logic [1:0] SHAPE_QUAD   = 2'd0;
  localparam logic [1:0] SHAPE_ROW    = 2'd1;
  localparam logic [1:0] SHAPE_COLUMN = 2'd2;
  localparam logic [1:0] SHAPE_PIXEL  = 2'd3;
  localparam int ENTRY_BITS = 560;

  logic [4:0]            pixel_x [4];
  logic [4:0]            pixel_y [4];
  logic [15:0]           lane_bank;
  logic [31:0]           lane_addr;
  logic                  pixel_load;
  logic [ENTRY_BITS-1:0] incoming;
  logic                  accept;
  logic                  main_free;
  logic                  main_load;
  logic                  skid_load;
  logic                  main_valid_q;
  logic                  skid_valid_q;
  logic                  skid_valid_next;
  logic                  main_clk;
  logic                  skid_clk;
  logic [ENTRY_BITS-1:0] main_q;
  logic [ENTRY_BITS-1:0] skid_q;
  logic [1:0]            head_shape;
  logic [4:0]            head_x;
  logic [4:0]            head_y;

  // Register the request as it arrives, decoding it only at the head
  assign incoming = {req_op, req_lane_en, req_x, req_y, req_shape,
                     req_sample, req_ticket, req_tag, req_data};

  // Steer the new request to the head or the skid register
  assign accept = req_valid & req_ready;
  assign main_free = ~main_valid_q | head_pop;
  assign main_load = main_free & (skid_valid_q | accept);
  assign skid_load = accept & ~main_free;
  assign skid_valid_next = (skid_valid_q | accept) & ~main_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      main_valid_q <= ~main_free | skid_valid_q | accept;
      skid_valid_q <= skid_valid_next;
    end
  end

  // Accept while the skid register stays free
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= ~skid_valid_next & ~port_close;
    end
  end

  // Hold the two request registers
  clock_gate u_main_gate (
    .clk       (clk),
    .enable    (main_load),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_q <= skid_valid_q ? skid_q : incoming;
  end

  always_ff @(posedge skid_clk) begin
    skid_q <= incoming;
  end

  assign head_valid = main_valid_q;
  assign {head_op, head_lane_en, head_x, head_y, head_shape,
          head_sample, head_ticket, head_tag, head_data} = main_q;

  // Find the pixel of each lane
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      pixel_x[lane] = head_x;
      pixel_y[lane] = head_y;
      case (head_shape)
        SHAPE_QUAD: begin
          pixel_x[lane] = head_x + 5'(lane % 2);
          pixel_y[lane] = head_y + 5'(lane / 2);
        end
        SHAPE_ROW: begin
          pixel_x[lane] = head_x + 5'(lane);
        end
        SHAPE_COLUMN: begin
          pixel_y[lane] = head_y + 5'(lane);
        end
        default: begin
        end
      endcase
    end
  end

  // Map each pixel to its bank and bank address
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_bank[4*lane +: 4] = 4'd1 << {pixel_y[lane][0], pixel_x[lane][0]};
      lane_addr[8*lane +: 8] = {pixel_y[lane][4:1], pixel_x[lane][4:1]};
    end
  end

  // Send a PIXEL load, and a reserved op like one, as a single beat
  assign pixel_load = ((head_op == OP_LOAD) | (head_op == OP_RESERVED)) & (head_shape == SHAPE_PIXEL);

  assign head_lane_bank = lane_bank;
  assign head_lane_addr = lane_addr;
  assign head_pixel_load = pixel_load;
  assign intake_empty = ~main_valid_q & ~skid_valid_q;

endmodule
