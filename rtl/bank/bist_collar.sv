// Macro BIST collar

module bist_collar (
  input  logic        clk,
  input  logic        reset,

  // Functional access
  input  logic        func_ce,
  input  logic        func_we,
  input  logic [7:0]  func_addr,
  input  logic [63:0] func_wdata,
  input  logic        copy_en,
  input  logic [63:0] copy_data,

  // March access, from the pin registers
  input  logic        bist_active,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_wdata,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail,

  // Macro pins
  output logic        ce_in,
  output logic        we_in,
  output logic [7:0]  addr_in,
  output logic [63:0] wd_in,
  input  logic [63:0] rd_out
);

  logic        mismatch;

  // Select the macro inputs
  assign ce_in = bist_active ? bist_ce : func_ce;
  assign we_in = bist_active ? bist_we : func_we;
  assign addr_in = bist_active ? bist_addr : func_addr;

  always_comb begin
    if (bist_active) begin
      wd_in = {64{bist_wdata}};
    end else if (copy_en) begin
      wd_in = copy_data;
    end else begin
      wd_in = func_wdata;
    end
  end

  // Compare the read of the previous access
  assign mismatch = rd_out != {64{bist_expect}};

  always_ff @(posedge clk) begin
    if (reset || bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_check && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
