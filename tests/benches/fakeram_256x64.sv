// Tile SRAM model with a stuck cell
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [256];
  logic        faulty;
  int          stuck_word;
  int          stuck_bit;
  logic        stuck_value;

  // Return the instance path with escapes dropped and every separator a dot
  function automatic string plain_path(string path);
    string result;
    result = "";
    for (int index = 0; index < path.len(); index++) begin
      if (path[index] == "/")
        result = {result, "."};
      else if (path[index] != "\\" && path[index] != " ")
        result = {result, path.substr(index, index)};
    end
    return result;
  endfunction

  // Pick the faulty instance by the end of its path, e.g. +stuck_macro=u_bank2.u_ram5.u_macro
  initial begin
    string target;
    string path;
    int    value;
    faulty = 1'b0;
    stuck_word = 8'h5a;
    stuck_bit = 17;
    stuck_value = 1'b1;
    void'($value$plusargs("stuck_word=%d", stuck_word));
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
    if ($value$plusargs("stuck_value=%d", value))
      stuck_value = value[0];
    if ($value$plusargs("stuck_macro=%s", target)) begin
      path = plain_path($sformatf("%m"));
      target = plain_path(target);
      if (path.len() >= target.len() && path.substr(path.len() - target.len(), path.len() - 1) == target
          && (path.len() == target.len() || path[path.len() - target.len() - 1] == ".")) begin
        faulty = 1'b1;
        $display("fakeram_256x64: %s has word %0d bit %0d stuck at %0d", path, stuck_word, stuck_bit, stuck_value);
      end
    end
  end

  // Write or read one word; an unknown control spoils what it could have touched
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      mem[addr_in] <= wd_in;
    end else if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      rd_out <= mem[addr_in];
    end else if (ce_in !== 1'b0) begin
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        for (int word = 0; word < 256; word++)
          mem[word] <= 'x;
      end
    end
    if (faulty) begin
      mem[stuck_word][stuck_bit] <= stuck_value;
    end
  end

endmodule
