// Raster order interlock

module order_interlock #(
  parameter int ISSUE_CREDITS = 6
) (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,

  // Order events
  input  logic       order_issue_valid,
  input  logic [7:0] order_issue_addr,
  output logic       order_issue_credit,
  output logic       order_ticket_valid,
  output logic [2:0] order_ticket,
  input  logic       order_release_valid,
  input  logic [7:0] order_release_addr,
  output logic       order_error,
  input  logic       order_error_clear,

  // Release from the pin register
  output logic       pixel_release_valid,
  output logic [7:0] pixel_release_addr,

  // Check of the lane at the decision stage
  input  logic [7:0] check_addr,
  input  logic [2:0] check_ticket,
  output logic       check_oldest,
  output logic       check_in_flight,
  output logic       check_release,
  output logic [2:0] check_distance
);

  // Pin registers
  logic                     issue_valid;
  logic [7:0]               issue_addr;
  logic                     release_valid;
  logic [7:0]               release_addr;
  logic                     error_clear;

  // Issue buffer
  logic [ISSUE_CREDITS-1:0] event_valid;
  logic [ISSUE_CREDITS-1:0] event_write_ptr;
  logic [ISSUE_CREDITS-1:0] event_read_ptr;
  logic [7:0]               event_addr [ISSUE_CREDITS];
  logic                     head_event_valid;
  logic [7:0]               head_event_addr;
  logic                     issue_fire;

  // Pixel table
  logic [2:0]               pixel_head [256];
  logic [2:0]               pixel_count [256];

  logic [2:0]               issue_head;
  logic [2:0]               issue_count;
  logic [2:0]               release_head;
  logic [2:0]               release_count;
  logic                     release_fire;
  logic                     release_same;
  logic [2:0]               issue_new_head;
  logic [2:0]               issue_new_count;
  logic [2:0]               release_new_head;
  logic [2:0]               release_new_count;

  logic [2:0]               check_head;
  logic [2:0]               check_count;
  logic                     check_bypass;
  logic [2:0]               post_head;
  logic [2:0]               post_count;
  logic [2:0]               distance;

  // Register the pins
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      release_valid <= 1'b0;
      error_clear <= 1'b0;
    end else begin
      issue_valid <= order_issue_valid;
      release_valid <= order_release_valid;
      error_clear <= order_error_clear;
    end
  end

  always_ff @(posedge clk) begin
    issue_addr <= order_issue_addr;
    release_addr <= order_release_addr;
  end

  // Queue issue events in order
  always_ff @(posedge clk) begin
    for (int i = 0; i < ISSUE_CREDITS; i++) begin
      if (issue_valid && event_write_ptr[i]) begin
        event_addr[i] <= issue_addr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      event_valid <= '0;
      event_write_ptr <= ISSUE_CREDITS'(1);
      event_read_ptr <= ISSUE_CREDITS'(1);
    end else begin
      if (issue_valid) begin
        event_write_ptr <= {event_write_ptr[ISSUE_CREDITS-2:0], event_write_ptr[ISSUE_CREDITS-1]};
      end
      if (issue_fire) begin
        event_read_ptr <= {event_read_ptr[ISSUE_CREDITS-2:0], event_read_ptr[ISSUE_CREDITS-1]};
      end
      event_valid <= (event_valid & ~(issue_fire ? event_read_ptr : '0)) | (issue_valid ? event_write_ptr : '0);
    end
  end

  always_comb begin
    head_event_valid = |(event_valid & event_read_ptr);
    head_event_addr = '0;
    for (int i = 0; i < ISSUE_CREDITS; i++) begin
      head_event_addr |= event_addr[i] & {8{event_read_ptr[i]}};
    end
  end

  // Read the table for the issue and the release
  assign issue_head = pixel_head[head_event_addr];
  assign issue_count = pixel_count[head_event_addr];
  assign release_head = pixel_head[release_addr];
  assign release_count = pixel_count[release_addr];

  // Hold the head event while its pixel has seven in flight
  assign issue_fire = head_event_valid && (issue_count != 3'd7);

  // Drop a release of a pixel with nothing in flight
  assign release_fire = release_valid && (release_count != 3'd0);
  assign release_same = release_fire && (release_addr == head_event_addr);
  assign release_new_head = release_head + 3'd1;
  assign release_new_count = release_count - 3'd1;

  // Apply both when an issue and a release meet at one pixel
  assign issue_new_head = issue_head + {2'd0, release_same};
  assign issue_new_count = issue_count + {2'd0, !release_same};

  // Update the table rows
  for (genvar p = 0; p < 256; p++) begin : g_pixel
    logic       issue_hit;
    logic       release_hit;
    logic       row_clk;
    logic [2:0] head;
    logic [2:0] count;

    assign issue_hit = issue_fire && (head_event_addr == 8'(p));
    assign release_hit = release_fire && (release_addr == 8'(p));

    clock_gate u_gate (
      .clk       (clk),
      .enable    (issue_hit || release_hit || reset),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (reset) begin
        head <= '0;
        count <= '0;
      end else if (issue_hit) begin
        head <= issue_new_head;
        count <= issue_new_count;
      end else begin
        head <= release_new_head;
        count <= release_new_count;
      end
    end

    assign pixel_head[p] = head;
    assign pixel_count[p] = count;
  end

  // Return the ticket and the credit
  always_ff @(posedge clk) begin
    if (reset) begin
      order_ticket_valid <= 1'b0;
      order_issue_credit <= 1'b0;
    end else begin
      order_ticket_valid <= issue_fire;
      order_issue_credit <= issue_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      order_ticket <= '0;
    end else if (issue_fire) begin
      order_ticket <= issue_head + issue_count;
    end
  end

  // Keep the release error until cleared
  always_ff @(posedge clk) begin
    if (reset) begin
      order_error <= 1'b0;
    end else if (release_valid && !release_fire) begin
      order_error <= 1'b1;
    end else if (error_clear) begin
      order_error <= 1'b0;
    end
  end

  // Check the lane against head and count after this cycle's release
  assign check_head = pixel_head[check_addr];
  assign check_count = pixel_count[check_addr];
  assign check_bypass = release_fire && (release_addr == check_addr);
  assign post_head = check_head + {2'd0, check_bypass};
  assign post_count = check_count - {2'd0, check_bypass};
  assign distance = check_ticket - post_head;
  assign check_oldest = (distance == 3'd0) && (post_count != 3'd0);
  assign check_in_flight = distance < post_count;
  assign check_distance = distance;

  // Flag a release of the lane's pixel that makes the lane's ticket the head
  // The release's own table read is left out to keep it off the decision
  // stage's hold path. The flag is used only with a release that wakes a
  // parked lane, and that pixel always has fragments in flight.
  assign check_release = release_valid && (release_addr == check_addr) && ((check_ticket - check_head) == 3'd1);

  assign pixel_release_valid = release_valid;
  assign pixel_release_addr = release_addr;

endmodule
