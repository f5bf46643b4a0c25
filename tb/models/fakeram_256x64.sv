// Single-port 256x64 RAM model

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [256];
  logic [63:0] fault_mask = '0;
  real         fault_from_ns = 0.0;
  real         fault_to_ns = 1.0e12;
  string       fault_target;
  string       fault_path;
  string       fault_window;
  int          fault_bit = 0;

  // Drop escapes and spaces from a path, and make every separator a dot
  function automatic string dotted(string path);
    string result;
    result = "";
    for (int k = 0; k < path.len(); k++)
      if (path[k] == "/")
        result = {result, "."};
      else if (path[k] != "\\" && path[k] != " ")
        result = {result, path.substr(k, k)};
    return result;
  endfunction

  // Stick one read bit at 1 in the instance whose path ends with +ram_fault (e.g. u_bank0.u_ram6.u_macro)
  // The path is taken at module level, since a block with declarations adds its own scope to it.
  initial begin
    if ($value$plusargs("ram_fault=%s", fault_target)) begin
      fault_path = dotted($sformatf("%m"));
      fault_target = dotted(fault_target);
      if (fault_path.len() >= fault_target.len() &&
          fault_path.substr(fault_path.len() - fault_target.len(), fault_path.len() - 1) == fault_target &&
          (fault_path.len() == fault_target.len() || fault_path[fault_path.len() - fault_target.len() - 1] == ".")) begin
        void'($value$plusargs("ram_fault_bit=%d", fault_bit));
        if ($value$plusargs("ram_fault_ns=%s", fault_window))
          void'($sscanf(fault_window, "%f:%f", fault_from_ns, fault_to_ns));
        fault_mask[fault_bit % 64] = 1'b1;
        $display("fakeram_256x64: %s reads bit %0d as 1 from %0.1f to %0.1f ns", fault_path, fault_bit % 64, fault_from_ns, fault_to_ns);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      else if (fault_mask != 0 && $realtime >= fault_from_ns && $realtime < fault_to_ns)
        rd_out <= mem[addr_in] | fault_mask;
      else
        rd_out <= mem[addr_in];
    end
  end

endmodule
