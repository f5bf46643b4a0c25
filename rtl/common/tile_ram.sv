// Tile memory macro

module tile_ram (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic macro_clk;

  // Clock the macro only in cycles that access it
  // The macro draws its clock pin's power on every edge, whether enabled or not. Scan shift leaves it stopped.
  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (ce_in),
    .scan_en   (1'b0),
    .gated_clk (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
