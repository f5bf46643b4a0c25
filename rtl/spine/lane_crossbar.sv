// Lane crossbar
module lane_crossbar (
  input  logic [511:0] request_data,
  input  logic [255:0] tile_data,
  input  logic [15:0]  bank_lane_select,
  input  logic [3:0]   bank_tile_select,
  output logic [511:0] bank_data,

  input  logic [511:0] result_data,
  input  logic [15:0]  return_select,
  output logic [511:0] return_data
);

  // Route request lanes and tile halves to the banks
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_data[128*bank +: 128] = tile_data[128*(bank % 2) +: 128] & {128{bank_tile_select[bank]}};
      for (int lane = 0; lane < 4; lane++) begin
        bank_data[128*bank +: 128] = bank_data[128*bank +: 128]
                                   | (request_data[128*lane +: 128] & {128{bank_lane_select[4*bank + lane]}});
      end
    end
  end

  // Route bank results to the return lanes
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      return_data[128*lane +: 128] = 128'd0;
      for (int bank = 0; bank < 4; bank++) begin
        return_data[128*lane +: 128] = return_data[128*lane +: 128]
                                     | (result_data[128*bank +: 128] & {128{return_select[4*bank + lane]}});
      end
    end
  end

endmodule
