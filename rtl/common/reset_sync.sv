// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic scan_mode,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic rst_sync_n;

  // Synchronize assertion and release alike
  sync_cell u_sync (
    .clk      (clk),
    .data_in  (rst_in_n),
    .data_out (rst_sync_n)
  );

  // Let the tester drive the reset directly in scan mode
  assign rst_out_n = scan_mode ? rst_in_n : rst_sync_n;

endmodule
